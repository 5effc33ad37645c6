source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
source [file dirname [info script]]/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/3_scan.odb

read_corner_libraries
read_checked_sdc $::env(TOP_SDC)

# The tree is routed on M4 to M7, so it is estimated as M5 (19 ohm/um)
# instead of the platform's 51 ohm/um.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set block [ord::get_db_block]

# bank insertion delay
# Each view gives the bank's clock tree on its clk pin, and the bank pins
# are reached that much before the spine's registers. The minimum path
# (mean of rise and fall) is taken, so that no bank register is clocked
# ahead of the spine, because the request buses into the banks are the
# tightest paths between the levels. The maximum, which the tree builder
# would take, ends at the SRAMs that the bank clocks after its registers.
proc view_insertion {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("?clk"?\)\s*\{.*?timing_type\s*:\s*min_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);} $text -> rise fall]} {
    flow_fail "no min_clock_tree_path on clk in $path"
    return 0.0
  }
  return [expr {($rise + $fall) / 2.0}]
}
set bank_view [lsearch -inline $::env(ADDITIONAL_LIBS) */mfs_bank_slow.lib]
set insertion [dict create \
  slow [view_insertion $bank_view] \
  fast [view_insertion [string map {_slow.lib _fast.lib} $bank_view]]]
dict for {corner value} $insertion {
  puts [format "cts: bank view insertion delay at the %s corner %.1f ps" $corner $value]
}

# bank clock pins off the tree
# With the bank pins on its macro tree, the tree builder delayed every
# register branch by the banks' insertion delay, with 721 delay buffers on
# the placed design. The pins are taken off here and get their own feed
# once the spine's tree is built.
set clock_net [[$block findBTerm clk] getNet]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mfs_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    flow_fail "bank [$inst getName] is not clocked by the clk port"
  }
  $pin disconnect
  lappend banks $inst
}

# clock trees
# clk drives the spine's registers and its clock gates, and sensor_clk its
# own small tree for the sideband and the sensor. Dummy loads are off,
# because the tree builder does not find their masters with two corners
# loaded (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R \
  -dont_use_dummy_load
set spine_loads [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# bank feeds
# Each bank pin is fed by its own chain of buffers from one head buffer at
# the clk port, down the spine and across to the pin, with a buffer every
# 100 um so that the edge stays sharp on the long runs to the south banks.
set db [ord::get_db]
set feed_master [$db findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set head_y [expr {[$core yMax] - 2 * [$feed_master getHeight]}]
set head_net [add_buffer $feed_master clkbuf_bank_head $clock_net $port_x $head_y]
set step [expr {100 * $dbu}]
set bank_inputs [dict create]
foreach bank $banks {
  set name [$bank getName]
  set pin_box [[$bank findITerm clk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set side [expr {[[$bank getBBox] xMin] < $port_x ? 1 : -1}]
  set pin_x [expr {($side > 0 ? [$pin_box xMax] : [$pin_box xMin]) + $side * 3 * $dbu}]
  set points {}
  for {set y [expr {$head_y - $step}]} {$y > $pin_y + $step / 2} {set y [expr {$y - $step}]} {
    lappend points [list $port_x $y]
  }
  lappend points [list $pin_x $pin_y]
  set net $head_net
  set index 0
  foreach point $points {
    set net [add_buffer $feed_master clkbuf_${name}_$index $net {*}$point]
    if {$index == 0} {
      dict set bank_inputs $name [[$block findInst clkbuf_${name}_0] findITerm A]
    }
    incr index
  }
  [$bank findITerm clk] connect $net
}

# constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
estimate_parasitics -placement
align_port_budgets

# clock arrival and delay stages
# A clock arrival is taken as the mean of the early and late arrival at a
# check on the given pins.
proc check_arrival {pins corner} {
  set sum 0.0
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -to $pins -corner $corner -path_delay $side] 0]
    if {$path_end eq ""} {
      return ""
    }
    set sum [expr {$sum + [sta::time_sta_ui [$path_end target_clk_delay]]}]
  }
  return [expr {$sum / 2}]
}
proc bank_pin_arrival {bank corner} {
  return [check_arrival [get_pins -of_objects [get_cells $bank] -filter "direction == input"] $corner]
}
set stage_master [$db findMaster BUFx4_ASAP7_75t_R]
set stage_count 0
proc add_stages {loads count {estimate 1}} {
  global stage_master stage_count
  for {set index 0} {$index < $count} {incr index} {
    set input_net [[lindex $loads 0] getNet]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    foreach iterm $loads {
      $iterm disconnect
    }
    set net [add_buffer $stage_master clkbuf_delay_$stage_count $input_net $x $y]
    foreach iterm $loads {
      $iterm connect $net
    }
    incr stage_count
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
}

# gated branches
# The tree builder left the skid-buffer branches up to 86 ps ahead of the
# spine's mean, which cost the port inputs captured there and the enables
# of their own clock gates. Each clock gate whose registers are more than
# half a stage early gets delay stages in front of its clock pin. A branch
# is measured at the data pins of a few of its registers.
proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm D] ne "NULL"} {
      lappend pins [$inst findITerm D]
    }
    if {[llength $pins] >= 4} {
      break
    }
  }
  return $pins
}
set half_stage 10.0
set stage_delay 30.0
set spine [mean_clock_arrival clk slow]
set gate_stages 0
set gate_count 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set pins [lmap iterm [branch_registers [[$inst findITerm GCLK] getNet]] {
    get_pins [string map {\\ ""} [[$iterm getInst] getName]]/D}]
  if {[llength $pins] == 0} {
    continue
  }
  set arrival [check_arrival $pins slow]
  if {$arrival ne "" && $spine - $arrival > $half_stage} {
    set early [expr {$spine - $arrival}]
    set count [expr {int(($early + $half_stage) / $stage_delay)}]
    if {$count > 0} {
      add_stages [list [$inst findITerm CLK]] $count 0
      incr gate_stages $count
      incr gate_count
    }
  }
}
estimate_parasitics -placement
puts "cts: $gate_count clock gates have $gate_stages delay stages"

# bank clock against the spine
# A bank's registers are clocked at its pin arrival plus its insertion
# delay. Delay stages go in front of the spine's tree until the spine's
# mean register arrival is at least that late for every bank, and then in
# front of each bank's chain until it is within half a stage. Each round
# adds the stages that the last measured stage delay calls for.
set late_bank 0.0
foreach bank $banks {
  set late_bank [expr {max($late_bank, [bank_pin_arrival [$bank getName] slow] + [dict get $insertion slow])}]
}
set spine_stages 0
set spine [mean_clock_arrival clk slow]
while {$spine < $late_bank - $half_stage && $spine_stages < 40} {
  set count [expr {max(1, int(($late_bank - $spine) / $stage_delay))}]
  add_stages $spine_loads $count
  incr spine_stages $count
  set previous $spine
  set spine [mean_clock_arrival clk slow]
  set stage_delay [expr {max(5.0, ($spine - $previous) / $count)}]
}

dict for {name input} $bank_inputs {
  set stages 0
  set early [expr {$spine - [bank_pin_arrival $name slow] - [dict get $insertion slow]}]
  while {$early > $half_stage && $stages < 40} {
    set count [expr {max(1, int($early / $stage_delay))}]
    add_stages [list $input] $count
    incr stages $count
    set early [expr {$spine - [bank_pin_arrival $name slow] - [dict get $insertion slow]}]
  }
  puts "cts: $name feed has $stages delay stages"
}
puts "cts: spine tree has $spine_stages delay stages"

# registers on branch buffers
# The tree builder can hang a register straight on a buffer that also drives
# other buffers of the tree. In top-final-v2 two broadcast valid registers
# sat so, 124 um from their branch buffer, and read 117 and 106 ps of clock
# slew at TT against 60 in sign-off. Each register more than 20 um from such
# a buffer gets a leaf buffer of its own beside it.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_count 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set branch_net [[$inst findITerm Y] getNet]
  if {$branch_net eq "NULL"} {
    continue
  }
  set sinks {}
  set nodes 0
  foreach iterm [$branch_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|ICG|HB)} $master_name]} {
      incr nodes
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$nodes == 0} {
    continue
  }
  lassign [$inst getLocation] branch_x branch_y
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    if {abs($sink_x - $branch_x) + abs($sink_y - $branch_y) <= 20 * $dbu} {
      continue
    }
    $sink disconnect
    set leaf_net [add_buffer $leaf_master clkbuf_sink_$leaf_count $branch_net $sink_x $sink_y]
    $sink connect $leaf_net
    incr leaf_count
  }
}
estimate_parasitics -placement
puts "cts: $leaf_count registers on branch buffers get a leaf buffer"

detailed_placement

set balance {}
foreach corner {slow fast} {
  set spine [mean_clock_arrival clk $corner]
  foreach bank $banks {
    set name [$bank getName]
    set arrival [bank_pin_arrival $name $corner]
    set registers [expr {$arrival + [dict get $insertion $corner]}]
    lappend balance [format "bank_clock_offset_%s_%s_ps %.1f" $corner $name [expr {$registers - $spine}]]
    puts [format "cts: %s at the %s corner: pin %.1f ps, registers %.1f ps, spine %.1f ps" \
      $name $corner $arrival $registers $spine]
  }
}
report_worst_slack -max
report_worst_slack -min

# clock network held
# Repair would otherwise swap clock buffers to faster cells and undo the
# balance above. The flag stays for the repair after global route.
# global_connect skips a cell that is marked so (ODB-0383), so the tree's
# supplies are joined first. The clock gates are left free: their masters
# are all in the dont-use list, so they cannot be swapped, and repair stops
# with ODB-0370 when it buffers the enable of a held gate.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
# the port budgets count from the mean clock arrival as sign-off reads it
# (flow.sdc), on the finished tree
align_port_budgets
write_db $::env(TOP_BUILD)/4_cts_tree.odb

# timing repair
# Setup is repaired first, on the worst tenth of the failing endpoints and
# for at most 400 moves. The clock-gate enables and the return arbitration
# from the banks missed by 330 and 180 ps after the tree, and past its first
# 500 moves repair gained under 0.5 ps in every ten. Hold keeps a margin for
# the routed parasitics.
repair_timing -setup -setup_margin 10 -repair_tns 10 -max_iterations 400 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

# reports
set report_prefix $::env(TOP_BUILD)/4_cts
report_corner_paths ${report_prefix}
report_checks -corner slow -path_delay max -group_path_count 40 -format end > ${report_prefix}_setup_ends.rpt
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
foreach corner {slow fast} {
  puts $summary [format "mean_clock_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
puts $summary [join $balance "\n"]
puts $summary "cells $cell_count"
puts $summary "clock_buffers $clock_buffers"
puts $summary "hold_buffers $hold_buffers"
close $summary

# checks
check_legal_placement ${report_prefix}_placement.rpt
check_supplies
if {[catch {check_power_grid -net VDD_SENSOR} message]} {
  flow_fail "check_power_grid -net VDD_SENSOR: $message"
}
check_constraints
flow_checks_finish cts

write_db ${report_prefix}.odb
