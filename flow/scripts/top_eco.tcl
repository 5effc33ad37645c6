source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
source [file dirname [info script]]/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/5_route.odb

# slow and fast corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) [string map {_slow.lib _fast.lib} $::env(ADDITIONAL_LIBS)]] {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
source $::env(SET_RC_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set block [ord::get_db_block]
set report_prefix $::env(TOP_BUILD)/5_1_eco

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

# extracted parasitics of the routed layout, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  return [format "eco: %s setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF), TNS %.1f ps" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [sta::total_negative_slack -max]]
}

# the routed layout as extracted
# The route stage repairs hold on global-route parasitics. Extracted, the
# top's clock wires and the short hops from the request registers into the
# banks come out differently, and a scratch layout of the first route read
# -31.4 ps of hold at FF on the bank inputs. This stage repairs what the
# extracted layout shows and routes the change.
extract_for_corners ${report_prefix}_before.spef
set before [slack_line "before"]
puts $before

# pins and places before the repair, to find the nets that change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
}
array set old_place {}
foreach inst [$block getInsts] {
  set old_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# repair
# Only hold is repaired, with the route stage's margin. Setup repair on this
# database stopped with RSZ-0074 (no tree from the incremental global
# routes) on a scratch layout, and the setup misses left after routing end
# where the RTL and the port budgets put them, which a hundred moves barely
# changed at the route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
# The resizer cannot build its trees from these global routes (RSZ-0074 on
# a scratch layout), so the nets that it changes are estimated from their
# placement, and the extracted parasitics are read again over the estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner ${report_prefix}_before.spef
}
repair_timing -hold -hold_margin 8 -verbose

# ECO route
# The placer legalizes the new cells. Every net whose pins changed, or
# whose cells moved or changed size, loses its wire and is routed again;
# the rest keep theirs. On a scratch layout of the first route, 410 hold
# buffers left 2,265 nets to route, yet the router's first pass took up
# the whole design again (717,545 violations at 10% after 12 minutes at 3
# threads), so this stage costs as much as the route stage's detailed route.
detailed_placement
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      if {![info exists old_place([$inst getName])] || $old_place([$inst getName]) ne $now} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: $changed nets routed again"
global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
detailed_route -output_drc ${report_prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1

set violations [count_markers ${report_prefix}_drc.rpt]
if {$violations > 0} {
  puts "eco: detailed routing leaves $violations violations"
}
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
check_legal_placement ${report_prefix}_placement.rpt

# the repaired layout as extracted
extract_for_corners ${report_prefix}_after.spef
set after [slack_line "after"]
puts $after
set summary [open ${report_prefix}_summary.txt w]
puts $summary $before
puts $summary $after
puts $summary "eco: $changed nets routed again, $violations router markers"
close $summary
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > ${report_prefix}_hold_fast.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -format end > ${report_prefix}_setup_ends.rpt

flow_checks_finish eco
write_db ${report_prefix}.odb
