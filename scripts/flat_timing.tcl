# usage: make flat-timing, which runs one session for each mode and corner

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER ORFS_VARS TOP_DB TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ORFS_VARS TOP_DB TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is not readable"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc $root/constraints/mfs_top/$mode.sdc
if {![file readable $sdc]} {
  fail "no constraints for mode $mode"
}
source $::env(ORFS_VARS)
source $root/flow/scripts/bank_view_kind.tcl
if {[catch use_propagated_bank_views message]} {
  fail $message
}

# libraries of one corner
# The flat session reads the bank as its netlist, so its timing views stay
# out. The SRAM has a typical view only, which serves both corners.
switch $corner {
  slow {
    set cell_libs [lsearch -all -inline -not -glob $::env(LIB_FILES) */mfs_bank_*]
    set bank_view [lsearch -inline -glob $::env(LIB_FILES) */mfs_bank_*]
  }
  fast {
    set cell_libs $::env(BC_NLDM_LIB_FILES)
    foreach lib [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)] {
      if {[string match */mfs_bank_* $lib]} {
        set bank_view $lib
      } else {
        lappend cell_libs $lib
      }
    }
  }
  default {
    fail "unknown corner $corner"
  }
}
lappend cell_libs $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
file mkdir $::env(FLAT_REPORTS)
set prefix $::env(FLAT_REPORTS)/${mode}_$corner

# reference pins of the top alone
# Sign-off times the top with the banks as their Liberty views and leaves
# hardened blocks out of the mean clock arrival, so at_mean_arrival picks a
# spine register there. In the flat netlist the banks' registers would move
# the mean, so the top alone is timed first to pick each clock's pin. That
# session runs in openroad on the top's database, as sign-off does, because
# at_mean_arrival finds hardened blocks by their LEF masters, and in sta it
# would count each bank's clock pin as a register.
set ::env(FLAT_TOP_LIBS) [linsert $cell_libs end $bank_view]
set ::env(FLAT_TOP_SDC) $sdc
set reference_log ${prefix}_reference.log
if {[catch {exec openroad -no_init -no_splash -threads [sta::thread_count] -exit \
    $root/scripts/flat_reference.tcl >& $reference_log}]} {
  fail "the session of the top alone failed, see $reference_log"
}
set stream [open $reference_log]
set references {}
foreach {line clock pin arrival} [regexp -all -inline -line {^reference_pin (\S+) (\S+) (\S+)$} [read $stream]] {
  dict set references $clock [list $pin $arrival]
}
close $stream

# the platform's Liberty warns about timing groups on output ports
suppress_msg 1212
foreach lib $cell_libs {
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}

# both levels
# Every bank copy is the one mfs_bank module of the bank's netlist.
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design mfs_top} message]} {
  fail "link_design: $message"
}
set banks [get_cells -filter "ref_name == mfs_bank" *]
if {[llength $banks] != 4} {
  fail "[llength $banks] mfs_bank instances linked, 4 expected"
}

# parasitics
# The extraction rules hold one corner, which serves both.
read_spef $::env(TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# constraints with the top's reference pins
set stream [open $sdc]
set text [read $stream]
close $stream
set calls {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^]\s]+)\]} $text] {
  dict set calls $clock $call
}
if {[dict size $calls] == 0} {
  fail "$sdc has no at_mean_arrival call to replace"
}
dict for {clock call} $calls {
  if {![dict exists $references $clock]} {
    fail "the session of the top alone chose no reference pin for $clock, see $reference_log"
  }
  lassign [dict get $references $clock] pin
  if {[llength [get_pins -quiet $pin]] != 1} {
    fail "reference pin $pin of $clock is not in the flat netlist"
  }
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}
if {[regexp {\[\s*(at_mean_arrival|mean_clock_arrival)\M} $text]} {
  fail "$sdc still counts from the flat session's own mean clock arrival after the reference pins are written in"
}
set flat_sdc ${prefix}.sdc
set stream [open $flat_sdc w]
puts -nonewline $stream $text
close $stream

if {[catch {read_sdc $flat_sdc} message]} {
  fail "read_sdc $flat_sdc: $message"
}

# scan enable in shift
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every register behind a gate without a clock. The case
# value moves from the scan_en port to the SE pin of each scan flop, and the
# gates' SE pins follow scan_en as a signal, so that each gate passes the
# clock as it does with SE high.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $scan_flops] == 0 || [llength $gates] == 0} {
    fail "shift: [llength $scan_flops] scan flops and [llength $gates] clock gates found"
  }
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "flat: $mode $corner scan_en held at the SE pins of [llength $scan_flops] scan flops, free at [llength $gates] clock gates"
}

# The SRAM inside each bank has a typical view only, so it takes the 10%
# derate that the bank's own constraints give it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Propagate every clock here, because at_mean_arrival does it for a built
# tree and is no longer called.
set_propagated_clock [all_clocks]
dict for {clock call} $calls {
  lassign [dict get $references $clock] pin top_arrival
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  puts [format "flat: %s %s %s reference %s at %.1f ps (top alone %.1f ps)" \
    $mode $corner $clock $pin $arrival $top_arrival]
}

# reports
report_parasitic_annotation -report_unannotated > ${prefix}_annotation.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
report_checks -path_delay max -group_path_count 100 -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -format end > ${prefix}_hold_ends.rpt
check_setup -verbose > ${prefix}_check_setup.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set failures {}
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    lappend failures "negative $kind slack"
  }
}
puts [format "flat: %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]

# an endpoint without a check is a miss too
set stream [open ${prefix}_check_setup.rpt]
set unchecked [string trim [read $stream]]
close $stream
if {$unchecked ne ""} {
  puts "flat: $mode $corner check_setup: [lindex [split $unchecked \n] 0]"
  lappend failures "endpoints or clocks that check_setup lists"
}
if {[llength $failures] > 0} {
  fail "$mode $corner has [join $failures { and }], see ${prefix}_setup.rpt, ${prefix}_hold.rpt and ${prefix}_check_setup.rpt"
}
puts "flat: $mode $corner pass"
