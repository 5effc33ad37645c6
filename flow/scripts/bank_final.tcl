source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(BANK_BUILD)/5_1_eco.odb

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(BANK_SDC)

set block [ord::get_db_block]
set final $::env(BANK_BUILD)/6_final

# fill
# Plain fillers only, because decap cells placed after routing can break the
# spacing to routed M1 and M2.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
global_connect

check_legal_placement ${final}_placement.rpt
check_supplies
check_constraints
flow_checks_finish final

write_db ${final}.odb
write_def ${final}.def

# GDS
# KLayout reads the DEF with the cell LEFs and merges the cells' GDS. The
# SRAM has no layout and stays an empty cell (GDS_ALLOW_EMPTY). The layer
# file names its LEFs relative to the DEF, so it is written beside it.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $::env(BANK_BUILD)/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $::env(BANK_BUILD)
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=mfs_bank \
  -rd in_def=${final}.def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd out_file=${final}.gds \
  -rd tech_file=$::env(BANK_BUILD)/klayout.lyt \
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

# reports
report_corner_paths ${final}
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
