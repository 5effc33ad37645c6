source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(BANK_BUILD)/4_cts.odb

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(BANK_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set report_prefix $::env(BANK_BUILD)/5_route

# legalization of repaired cells, with their nets routed again
proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
}

# global route
# The partition routes on M1 to M6, and M7 belongs to the top. M2 and M3 give
# up more of their tracks because the cell pins are reached on them.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
pin_access
global_route -congestion_report_file ${report_prefix}_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global-route parasitics
# Long nets from weak drivers read slower once extracted than estimated (a
# 90 um scan flop output: 301 ps against 373 ps, a 73 um NOR2x1 output:
# 214 ps against 324 ps, with a limit of 320 ps), so slew is repaired with a
# 35% margin. The hold margin covers shift paths between leaves of one gated
# branch, which lost a few picoseconds more once extracted, and flat timing
# at the top, which reads a few picoseconds worse. Setup is repaired, and
# hold buffers kept clear, to 25 ps, because the SRAM write data behind the
# hold buffers read 12 to 25 ps slower once extracted than at global route.
repair_design -slew_margin 35 -cap_margin 25
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 16 -setup_margin 25 -verbose
legalize_and_reroute ${report_prefix}_congestion_repaired.rpt

# Legalizing the hold buffers and routing their nets again cost up to 13 ps
# of hold, so hold is repaired once more on the new routes.
repair_timing -hold -hold_margin 16 -setup_margin 25 -verbose
legalize_and_reroute ${report_prefix}_congestion_repaired.rpt

set overflow [count_markers ${report_prefix}_congestion_repaired.rpt]
set summary [open ${report_prefix}_grt_summary.txt w]
write_slack_summary $summary
puts $summary "congestion_markers $overflow"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${report_prefix}_grt_setup.rpt

# Detailed routing starts only from a clean global route with timing close
# to met, since anything else would be routed again.
check_legal_placement ${report_prefix}_grt_placement.rpt
if {$overflow > 0} {
  flow_fail "global route leaves $overflow congestion markers"
}
if {[sta::worst_slack -max] < -20 || [sta::worst_slack -min] < -5} {
  flow_fail [format "timing at global route is too far off to route: setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
flow_checks_finish global_route
write_db ${report_prefix}_grt.odb

# detailed route
# ASAP7 has no antenna rules, so the routed nets need no repair.
detailed_route -output_drc ${report_prefix}_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file ${report_prefix}_antennas.rpt

set violations [count_markers ${report_prefix}_drc.rpt]
if {$violations > 0} {
  flow_fail "detailed route leaves $violations violations"
}
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
check_legal_placement ${report_prefix}_placement.rpt
flow_checks_finish route

write_db ${report_prefix}.odb
