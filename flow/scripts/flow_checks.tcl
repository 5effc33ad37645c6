set ::flow_failures {}

proc flow_fail {message} {
  puts "FLOW-CHECK FAIL: $message"
  lappend ::flow_failures $message
}

# OpenROAD's tee fails inside read_sdc (STA-0340), so the timer's own string
# redirection is used, and closed again when the command raises an error
proc captured {variable command} {
  upvar $variable text
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status != 0} {
    append text "\n$message"
  }
  return $status
}

# read_sdc prints a warning and goes on when a name matches nothing, so its
# output is kept and every warning or error in it fails the stage
proc read_checked_sdc {path} {
  if {![file readable $path]} {
    flow_fail "constraints file $path is missing"
    return
  }
  set status [captured sdc_log {read_sdc $path}]
  puts $sdc_log
  if {$status != 0} {
    flow_fail "read_sdc $path stopped"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
      flow_fail "constraints: [string trim $line]"
    }
  }
}

# slow and fast corners
# The platform's BC files serve the fast corner. A partition or the sensor
# brings a view for each corner, named alike; the SRAM has a typical view
# only, which serves both corners.
proc read_corner_libraries {} {
  uplevel #0 source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]] {
    read_liberty -corner fast $lib
  }
}

# markers in a router's report, none when it wrote no report
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# worst paths of each corner
proc report_corner_paths {prefix} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > ${prefix}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold_$corner.rpt
  }
}

# slack lines of a stage summary
proc write_slack_summary {stream} {
  foreach corner {slow fast} {
    puts $stream [format "worst_setup_slack_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -max]]
    puts $stream [format "worst_hold_slack_%s_ps %.1f" $corner [sta::worst_slack -corner $corner -min]]
  }
  puts $stream [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
}

# nets into held cells
# The tree's clock gates and buffers are held (dont-touch). repair_design
# stops with RSZ-3006 when it would buffer in front of a held load, as it
# did at the top at the enable of a return holding entry's clock gate
# (top-final-v4), so the nets that drive a held cell's signal input are held
# too while it runs, and released after.
proc hold_nets_into_held_cells {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  puts "held: [llength $nets] nets into held cells held for repair_design"
  return $nets
}
proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

proc check_constraints {} {
  set status [captured setup_log {check_setup -verbose}]
  puts $setup_log
  if {$status != 0} {
    flow_fail "check_setup stopped"
  }
  set lines {}
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  if {[llength $lines] > 0} {
    flow_fail "check_setup reports [llength $lines] lines, first: [string trim [lindex $lines 0]]"
  }
  if {[llength [all_clocks]] == 0} {
    flow_fail "no clock is defined"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    flow_fail "no macro found"
  }

  # status, grid and core
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      flow_fail "macro $name at ([$box xMin] [$box yMin]) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
  }

  # overlap
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# check_placement reports and raises an error on illegal cells
proc check_legal_placement {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    flow_fail "check_placement: $message"
  }
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$unconnected > 10} {
    flow_fail "[expr {$unconnected - 10}] more supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      flow_fail "supply net $net is missing"
      continue
    }
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      flow_fail "check_power_grid -net $net: $message"
    }
  }
}

proc flow_checks_finish {stage} {
  if {[llength $::flow_failures] > 0} {
    puts "FLOW-CHECK $stage: [llength $::flow_failures] failures"
    exit 1
  }
  puts "FLOW-CHECK $stage: pass"
}
