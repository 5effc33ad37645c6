source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/2_floorplan.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_checked_sdc $::env(TOP_SDC)
source $::env(SET_RC_TCL)

# The clock tree brings about 700 ps of insertion delay at SS, and the 5%
# derates on it cost every port path about 67 ps that placement with ideal
# clocks does not see: top-place-v2 read -60 ps and the same RTL -111 ps
# after its tree (top-cts-v2). Placement and its repair therefore work
# against 50 ps more setup uncertainty on clk than the constraints give.
set_clock_uncertainty -setup [expr {28 + 50}] [get_clocks clk]

# The tree clocks every clock gate 180 to 220 ps ahead of the spine's
# registers (top-cts-v15: 430 to 471 ps against a mean of 652 ps at SS),
# so a gate's enable from a core's ret_ready input has that much less of
# the cycle than placement with ideal clocks sees. In top-place-v15 the
# return payload gates and the logic in front of them sat up to 250 um
# from their ret_ready pins, and after the tree core 2's gate missed by
# 143 ps. The gates' clock pins get that latency here, and every register
# keeps none, since a pin latency reaches the registers behind a gate.
set_clock_latency 0 [all_registers -clock_pins]
set_clock_latency -200 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repair limits
# The fanout limit makes repair_design build trees for scan_en and the
# broadcast selects instead of long chains of buffers. The bank's timing
# model gives its pins no transition limit, so the library's 320 ps is set
# on the whole design. Otherwise the request buses reach the far banks as
# unbuffered wires of several hundred microns. The limits stand before
# global placement, whose timing-driven mode weights nets by the slack of
# a virtual repair_design, so that this repair works to the same limits.
# Its worst slack (GPL-0106) still reads about -2 ns with them
# (top-place-probe-v16a), as in top-place-v15b.
set_max_fanout 16 [current_design]
set_max_transition 320 [current_design]

# global placement
# Synthesis buffers are removed and rebuilt from the placement. The rows
# hold many times the spine's cell area, so a moderate density keeps the
# logic near its pins instead of spreading it over the spine.
remove_buffers

# core input stages
# A core's valid and ready inputs have 380 ps (cores 0 and 1) or 470 ps
# (cores 2 and 3) of the cycle outside. In top-place-v15b core 2's return
# payload gate and the NOR in front of its enable sat 250 um from
# c2_ret_ready, behind three wire buffers, and missed after the tree, as
# did the message ready registers. The message registers of each core's
# port, and the return output stage's valid register and payload gate,
# whose enable and next value come from the core's message valid and
# return ready inputs, are held at that input's pin during global
# placement, in a lane of their own per channel 6 um inside the edge, so
# that the logic in front of them is placed at the pin too. They are free
# again for repair and legalization. The write and read channels'
# registers are left free, and their lanes stay empty: held at the pins as
# well (top-place-v16, -48.0 ps after placement), they drew the send
# decision's paths from the spine out to the pins. On one set of bank
# views, placement read -61.6 ps with no cell held
# (top-place-probe-v16a) and -6.1 ps with these alone
# (top-place-probe-v16b). The return arbitration (selects, grants) and the
# return buffers and credits at the banks are left free too, since they
# also take the banks' return outputs within the cycle.
proc input_stage_cells {port} {
  set cells {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[regexp {^(core\[[0-3]\]\.u_port\.message_|u_return\.core\[[0-3]\]\.(output_valid|u_payload_gate\.))} $name]} {
      lappend cells [[sta::sta_to_db_pin $pin] getInst]
    }
  }
  return [lsort -unique $cells]
}
set anchored {}
set die [$block getDieArea]
foreach core {0 1 2 3} {
  set lane 0
  foreach channel {wr_valid rd_valid msg_valid ret_ready} {
    set port c${core}_$channel
    set box [[$block findBTerm $port] getBBox]
    set west [expr {[$box xMin] == [$die xMin]}]
    set offset 0
    foreach inst [input_stage_cells $port] {
      if {[lsearch -exact $anchored $inst] >= 0} {
        continue
      }
      set master [$inst getMaster]
      if {$west} {
        set x [expr {round((6 + 3 * $lane) * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 + $offset}]
        incr offset [expr {2 * [$master getHeight]}]
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2 + $offset}]
        set y [expr {round((6 + 0.54 * $lane) * $dbu)}]
        incr offset [expr {[$master getWidth] + round(0.5 * $dbu)}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
    }
    incr lane
  }
}
if {[llength $anchored] == 0} {
  error "place: no input stage cell found behind the core inputs"
}
puts "place: [llength $anchored] input stage cells held at their pins for global placement"

global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# repair
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap -repair_tns 0
global_connect

# legalization
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# reports, against the constraints' own uncertainty
set_clock_uncertainty -setup 28 [get_clocks clk]
set report_prefix $::env(TOP_BUILD)/3_place
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${report_prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${report_prefix}_hold.rpt
report_checks -path_delay max -group_path_count 40 -format end > ${report_prefix}_setup_ends.rpt

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set buffer_count 0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  incr cell_count
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffer_count
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}

# core area of the L outline
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
    set notch_area [expr {double([$box xMax] - [$box xMin]) * ([$core yMax] - [$box yMin])}]
  }
}
set core_area [expr {($core_area - $notch_area) / $dbu / $dbu}]

set summary [open ${report_prefix}_summary.txt w]
puts $summary [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cell_count"
puts $summary "cells_without_buffers [expr {$cell_count - $buffer_count}]"
dict for {vt count} $vt_count {
  puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cell_count}]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
report_design_area

# picture, without the supply nets that would hide the cells
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  ${report_prefix}.png

# checks
check_macros
check_legal_placement ${report_prefix}_placement.rpt
check_supplies
if {[catch {check_power_grid -net VDD_SENSOR} message]} {
  flow_fail "check_power_grid -net VDD_SENSOR: $message"
}
check_constraints
flow_checks_finish place

write_db ${report_prefix}.odb
