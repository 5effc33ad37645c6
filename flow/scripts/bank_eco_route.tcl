source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_ROUTE_DB)
set report_prefix $::env(BANK_BUILD)/5_1_eco

# ECO route
file delete ${report_prefix}_drc.rpt
detailed_route -output_drc ${report_prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [count_markers ${report_prefix}_drc.rpt]
if {$violations > 0} {
  flow_fail "ECO route leaves $violations violations"
}
if {![design_is_routed]} {
  flow_fail "some nets are not routed"
}
check_legal_placement ${report_prefix}_placement.rpt
flow_checks_finish eco
write_db ${report_prefix}.odb
