source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
source [file dirname [info script]]/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_ROUTE_DB)

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set report_prefix $::env(TOP_BUILD)/5_1_eco

# ECO route
# The repair session left the changed nets without wires and with new
# guides. The router keeps no wire of this layout: with the other wires kept,
# it stops at pins without access point (DRT-1231) on nets that the repair
# did not touch. Every net is routed again along its global-route guide;
# placement, guides and the clock tree stay as repaired.
set rerouted 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted more nets lose their wires and are routed again"
file delete ${report_prefix}_drc.rpt
detailed_route -output_drc ${report_prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [count_markers ${report_prefix}_drc.rpt]
if {$violations > 0} {
  puts "eco: detailed routing leaves $violations violations"
}
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
check_legal_placement ${report_prefix}_placement.rpt
check_supplies
flow_checks_finish eco
write_db ${report_prefix}.odb

# the repaired layout as extracted, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${report_prefix}_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner ${report_prefix}_after.spef
}
align_port_budgets

set clock_pins {}
foreach clock_pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$clock_pin instance]]
  if {[[$inst getMaster] isBlock] || [regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend clock_pins $clock_pin
}
set over_after 0
foreach clock_pin $clock_pins {
  if {[get_property $clock_pin slew_max] > 55.0} {
    incr over_after
  }
}

set after [format "eco: after setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF), TNS %.1f ps" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
  [sta::total_negative_slack -max]]
puts $after
set stream [open ${report_prefix}_repair_summary.txt]
set repair_lines [read -nonewline $stream]
close $stream
set summary [open ${report_prefix}_summary.txt w]
puts $summary $repair_lines
puts $summary $after
puts $summary "eco: $over_after clock pins still over 55 ps at SS"
puts $summary "eco: $::env(ECO_ROUTE_TRIES) router starts, $violations router markers"
puts $summary "eco: $rerouted more nets routed again from their guides"
close $summary
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > ${report_prefix}_hold_fast.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -format end > ${report_prefix}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -violators > ${report_prefix}_electrical.rpt
