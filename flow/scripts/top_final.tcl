source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
source [file dirname [info script]]/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/5_1_eco.odb

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set final $::env(TOP_BUILD)/6_final

# fill
# Plain fillers only, because decap cells placed after routing can break the
# spacing to routed M1 and M2.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect

check_legal_placement ${final}_placement.rpt
check_supplies
if {[catch {check_power_grid -net VDD_SENSOR} message]} {
  flow_fail "check_power_grid -net VDD_SENSOR: $message"
}
check_constraints
flow_checks_finish final

write_db ${final}.odb
write_def ${final}.def

# netlist for flat timing and the scan shift simulation, without the cells
# that have no logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical ${final}.v

# GDS
# KLayout reads the DEF with the LEFs and merges the cells' GDS, the bank's
# routed layout among them as cell mfs_bank. The sensor has no layout, and
# the bank's SRAMs are empty cells in the bank's own GDS, so both stay empty
# cells here (GDS_ALLOW_EMPTY). The layer file names its LEFs relative to
# the DEF, so it is written beside it.
set bank_gds $::env(BANK_BUILD)/6_final.gds
if {![file readable $bank_gds]} {
  error "final: no bank layout $bank_gds"
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $::env(TOP_BUILD)/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $::env(TOP_BUILD)
set ::env(GDS_ALLOW_EMPTY) {temp_voltage_sensor|fakeram.*}
exec klayout -zz -rd design_name=mfs_top \
  -rd in_def=${final}.def \
  -rd in_files=[concat $::env(GDS_FILES) $bank_gds] \
  -rd seal_file= \
  -rd out_file=${final}.gds \
  -rd tech_file=$::env(TOP_BUILD)/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# parasitics
# The extraction rules hold one corner, and the SPEF is read for each corner
# so that the fast corner is annotated too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${final}.spef
foreach corner {slow fast} {
  read_spef -corner $corner ${final}.spef
}
# the port budgets count from the mean clock arrival as sign-off reads it
# (flow.sdc), once the layout's parasitics are read
align_port_budgets

# reports
report_corner_paths ${final}
report_checks -corner slow -path_delay max -group_path_count 40 -format end > ${final}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${final}_electrical.rpt

set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open ${final}_summary.txt w]
write_slack_summary $summary
puts $summary "cells $cell_count"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary

# picture, without the supply nets that would hide the cells
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} ${final}.png
