source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
source [file dirname [info script]]/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/4_cts.odb

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set block [ord::get_db_block]
set report_prefix $::env(TOP_BUILD)/5_route

# M7 strips along the banks' side edges
# A bank's abstract blocks M1 to M6 over its whole outline and leaves M7
# free. In top-route-v9 the global route ran one net's M7 segment in a gcell
# column that straddles bank 1's east edge, and the detailed router took an
# M7 track 0.3 um inside the outline and turned down onto M6 in the bank's
# obstruction: two shorts that neither the detailed route nor the ECO route
# cleared. M7 runs vertically, so a wire that passes over a bank never turns
# down inside it; blocking M7 over a strip of 1.5 um (more than two gcell
# columns) inside each bank's west and east edges takes the straddling
# columns' inner tracks from both routers and leaves every other M7 track
# over the banks free. The blockages are routing aids only: the GDS leaves
# them out (the platform's layer map produces no blockages).
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(1.5 * $dbu)}]
set m7 [[$block getTech] findLayer M7]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mfs_bank"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  incr strips 2
}
if {$strips != 8} {
  flow_fail "route: $strips M7 edge strips over the banks, not 8"
}
puts "route: M7 blocked over $strips edge strips of 1.5 um inside the banks"

# global route
# Signals route on M2 to M7, with M1 for pin access only, and M8 and M9
# carry only the power grid. M2 and M3 give up more of their tracks because
# the cell pins are reached on them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
pin_access
global_route -congestion_report_file ${report_prefix}_congestion.rpt -verbose
estimate_parasitics -global_routing
# the port budgets count from the mean clock arrival as sign-off reads it
# (flow.sdc), once the nets have parasitics
align_port_budgets
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global-route parasitics
# Long nets read about a quarter slower once extracted than on global-route
# parasitics (seen on the bank), and the request buses run several hundred
# microns, so slew and load are repaired with that margin. Setup repair is
# given 100 iterations, because the clock-gate enables that remain after the
# tree are limited by the RTL (top-cts-c), and a scratch run at global route
# gained 17 ps in its first 40 moves and little after. The bound does not
# count every move: top-final-v6 made 215 moves in 2 h at 10 threads.
set held [hold_nets_into_held_cells]
repair_design -slew_margin 25 -cap_margin 25
release_nets $held
repair_timing -setup -setup_margin 5 -repair_tns 10 -max_iterations 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${report_prefix}_congestion_repaired.rpt
estimate_parasitics -global_routing
align_port_budgets

# second round
# The first hold repair reads placement estimates on the nets that it and
# the setup repair create; once they were routed, top-final-v2 read -11.0 ps
# of hold at FF. Extracted, 20 pins on the banks' return data exceeded the
# 320 ps slew limit in sign-off, about 60% above their global-route slew.
# Hold and slew are repaired again on the routed estimates, with margins
# for that.
set held [hold_nets_into_held_cells]
repair_design -slew_margin 40 -cap_margin 25
release_nets $held
repair_timing -hold -hold_margin 12 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file ${report_prefix}_congestion_repaired.rpt
estimate_parasitics -global_routing
align_port_budgets

set overflow [count_markers ${report_prefix}_congestion_repaired.rpt]
set summary [open ${report_prefix}_grt_summary.txt w]
write_slack_summary $summary
puts $summary "congestion_markers $overflow"
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${report_prefix}_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${report_prefix}_grt_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -format end > ${report_prefix}_grt_setup_ends.rpt

# Detailed routing needs a global route without overflow. A timing miss
# does not stop it, so that sign-off measures every miss on a routed
# layout, but it is printed for the run record.
check_legal_placement ${report_prefix}_grt_placement.rpt
if {$overflow > 0} {
  flow_fail "global route leaves $overflow congestion markers"
}
if {[sta::worst_slack -max] < -20 || [sta::worst_slack -min] < -5} {
  puts [format "route: timing at global route is not met, setup %.1f ps, hold %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
write_db ${report_prefix}_grt.odb
flow_checks_finish global_route
