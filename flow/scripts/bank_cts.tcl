source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(BANK_BUILD)/3_scan.odb

read_corner_libraries
read_checked_sdc $::env(BANK_SDC)

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so it is estimated as M5 (19 ohm/um).
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clocks off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are disconnected here and
# hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] ne $clock_net} {
      flow_fail "SRAM [$inst getName] is not clocked by the clk port"
    }
    $clock_pin disconnect
    lappend srams $inst
  }
}

# registers on the ungated branch, which hold the nearest leaves to the SRAMs
set ungated_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_flops [$iterm getInst]
  }
}

# clock tree
# The tree builder clusters the sinks itself. Fixed clusters of 30 sinks left
# one level between the root and the leaves of the ungated branch, whose far
# leaves then came 40 ps late.
# Dummy loads are off, because the tree builder does not find their masters
# with two corners loaded (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R \
  -dont_use_dummy_load

# SRAM clocks on the register tree
# All eight clock pins face the gap between the SRAM rows. A buffer in the
# gap is fed from the input net of the nearest ungated leaf buffer, so that
# its stub adds little to that net, and drives a buffer beside each clock pin,
# which keeps the edge at the 25 fF pin sharp. The SRAMs are then clocked
# about 60 ps after the mean of the registers at the slow corner, which suits
# their write inputs, the longest paths of the bank, and their 50 ps hold
# time needs few delay cells because those inputs come from across the bank.
set leaf_buffers {}
foreach flop $ungated_flops {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
}
set leaf_buffers [lsort -unique $leaf_buffers]

set sum_x 0
set sum_y 0
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$sum_x / [llength $srams]}]
set y [expr {$sum_y / [llength $srams]}]

set nearest ""
set nearest_distance inf
foreach buffer $leaf_buffers {
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
  if {$distance < $nearest_distance} {
    set nearest $buffer
    set nearest_distance $distance
  }
}
set feed [[$nearest findITerm A] getNet]

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set trunk [odb::dbInst_create $block $trunk_master clkbuf_sram]
set trunk_net [odb::dbNet_create $block clknet_sram]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $feed
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
$trunk setPlacementStatus PLACED
puts [format "cts: SRAM clocks fed from %s, whose leaf buffer lies %.1f um away" \
  [$feed getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]

set sram_master [$db findMaster BUFx8_ASAP7_75t_R]
foreach sram $srams {
  regexp {u_sram([0-9]+)} [$sram getName] -> index
  set buffer [odb::dbInst_create $block $sram_master clkbuf_sram$index]
  set net [odb::dbNet_create $block clknet_sram$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  set box [[$sram findITerm clk] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax] - [$sram_master getWidth]) / 2}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_checked_sdc $::env(BANK_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair
# The worst paths, from a queue's stored flag through its select fan-out to
# the far SRAMs, lost 25 ps between here and global route, so setup is
# repaired with a 30 ps margin while placement parasitics make it cheap.
# Hold buffers keep the same setup margin, which moves them off the shared
# tail of those paths onto the short branches that need them.
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 30 -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# reports
set report_prefix $::env(BANK_BUILD)/4_cts
report_corner_paths ${report_prefix}
report_clock_latency -include_internal_latency > ${report_prefix}_latency.rpt

set cell_count 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set summary [open ${report_prefix}_summary.txt w]
write_slack_summary $summary
puts $summary [format "mean_clock_arrival_slow_ps %.1f" [mean_clock_arrival clk slow]]
puts $summary [format "mean_clock_arrival_fast_ps %.1f" [mean_clock_arrival clk fast]]
puts $summary "cells $cell_count"
puts $summary "clock_buffers $clock_buffers"
puts $summary "hold_buffers $hold_buffers"
close $summary

# checks
check_legal_placement ${report_prefix}_placement.rpt
check_supplies
check_constraints
flow_checks_finish cts

write_db ${report_prefix}.odb
