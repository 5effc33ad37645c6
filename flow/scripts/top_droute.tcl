source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/5_route_grt.odb
set report_prefix $::env(TOP_BUILD)/5_route

# detailed route
# ASAP7 has no antenna rules, so the routed nets need no repair.
detailed_route -output_drc ${report_prefix}_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file ${report_prefix}_antennas.rpt

# Markers left by the router do not stop the stage, so that sign-off's
# routing and DRC checks judge the layout and give the figure.
set violations [count_markers ${report_prefix}_drc.rpt]
if {$violations > 0} {
  puts "route: detailed routing leaves $violations violations"
}
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
check_legal_placement ${report_prefix}_placement.rpt
flow_checks_finish route

write_db ${report_prefix}.odb
