source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
source [file dirname [info script]]/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

read_db $::env(TOP_BUILD)/5_route.odb

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
source $::env(SET_RC_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_prefix $::env(TOP_BUILD)/5_1_eco

proc read_spef_for_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  return [format "eco: %s setup %.1f ps (SS) %.1f ps (FF), hold %.1f ps (SS) %.1f ps (FF), TNS %.1f ps" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [sta::total_negative_slack -max]]
}

# slew over a limit in ps at the slow corner, as pins; the property is in
# the libraries' unit, ps
proc slow_slews_over {limit pins} {
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over $pin
    }
  }
  return $over
}

# the routed layout as extracted
# The route stage repairs on global-route parasitics. Extracted, long nets
# and clock wires come out slower, and top-final-v2 read -9.8 ps of hold at
# FF, 20 pins over the slew limit and two clock pins over 60 ps of slew.
# This stage repairs what the extracted layout shows and routes only the
# nets that change. The layout is extracted in a session of its own
# (top_eco_extract.tcl): after an extraction in this session, a scratch ECO
# route of 107 nets rerouted the whole top (774,751 violations at 10% of its
# first pass, against 106 with the parasitics read from a file).
read_spef_for_corners ${report_prefix}_before.spef
# the port budgets count from the mean clock arrival as sign-off reads it
# (flow.sdc), on the extracted layout
align_port_budgets
set before [slack_line "before"]
puts $before

# pins and places before the repair, to find the nets that change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
}
array set old_place {}
foreach inst [$block getInsts] {
  set old_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

# The resizer cannot build its trees from these global routes (RSZ-0074 on
# a scratch layout), so the nets that it changes are estimated from their
# placement, and the extracted parasitics are read again over the estimate.
estimate_parasitics -placement
read_spef_for_corners ${report_prefix}_before.spef

# clock pins
# A register whose clock pin reads over 55 ps of slew at SS gets a leaf
# buffer of its own beside it, on the same clock net, which sign-off reads
# at TT against 60 ps.
set clock_pins {}
foreach clock_pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$clock_pin instance]]
  if {[[$inst getMaster] isBlock] || [regexp {^(BUF|ICG|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend clock_pins $clock_pin
}
set slow_clock_pins [slow_slews_over 55.0 $clock_pins]
puts "eco: [llength $slow_clock_pins] of [llength $clock_pins] clock pins over 55 ps at SS, worst [lindex [lsort -real -decreasing [lmap pin $clock_pins {get_property $pin slew_max}]] 0] ps"
if {[llength $slow_clock_pins] > 50} {
  flow_fail "[llength $slow_clock_pins] clock pins over 55 ps is no local repair"
  set slow_clock_pins {}
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set leaf_count 0
foreach clock_pin $slow_clock_pins {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set clock_net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_eco_$leaf_count]
  set leaf_net [odb::dbNet_create $block clknet_eco_$leaf_count]
  $leaf_net setSigType CLOCK
  $iterm disconnect
  [$leaf findITerm A] connect $clock_net
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  incr leaf_count
}
puts "eco: $leaf_count clock pins get a leaf buffer"
global_connect
estimate_parasitics -placement
read_spef_for_corners ${report_prefix}_before.spef

# useful skew
# On top-final-v10 the skew-room report (top-skew-room-v10) found most of
# the registers that missed setup at SS with more room than their miss in
# the paths that they launch and in the hold of their own inputs: the
# return path's entry selects behind the banks' return valid, and the
# broadcast address and valid registers behind the send decision. Each
# register that misses setup gets a chain of buffers of its own in front
# of its clock pin, one stage at a time, until its miss is covered with
# 5 ps to spare, or until the next stage would leave less than 10 ps of
# setup on the paths that it launches or of hold at its data input. The
# hold of its scan input and scan enable, which a later clock takes too,
# is left to the hold repair: those paths have a whole shift cycle of
# setup to give to hold buffers. A register on a port path also stays
# within 37 ps of the mean clock arrival at SS and FF, 10 ps inside
# sign-off's port skew limit of 47.15 ps. Hold is repaired after this as
# before.
# the worst slack over every path group: a search returns one path for
# each group, and the first need not be the worst. On top-eco-v14 the
# return selects' first path was a reset path of the max-delay group
# (+694.6 ps at u_return.core[0].select[2]), so the register that missed
# by 51.4 ps in the clock's group got no later clock.
proc worst_ps {args} {
  set worst 1e6
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}
proc skew_room_ps {inst} {
  set data [get_pins [get_full_name $inst]/D]
  return [tcl::mathfunc::min \
    [worst_ps -from $inst -path_delay max -corner slow] \
    [worst_ps -to $data -path_delay min -corner fast] \
    [worst_ps -to $data -path_delay min -corner slow]]
}
proc clock_arrival_ps {inst corner} {
  # a path search updates only the arrivals that it needs: bring every
  # arrival up to date before reading the clock pin's
  sta::worst_slack -max
  set pin [get_pins [get_full_name $inst]/CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise 1]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}
set skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set skew_spare 5.0
set skew_keep 10.0
set skew_stages_max 6
set skew_window 37.15
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts [format "eco: mean clock arrival %.1f ps (SS) %.1f ps (FF)" $mean_slow $mean_fast]
# the timer frees a search's paths at its next search: copy them out
set skew_candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  lappend skew_candidates [list [$path pin] [expr {[$path slack] * 1e12}]]
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set skew_registers 0
set skew_buffers 0
set skew_port_registers 0
foreach candidate $skew_candidates {
  lassign $candidate pin miss
  if {[$pin is_top_level_port] || [$pin port_name] ne "D"} {
    continue
  }
  set sta_inst [$pin instance]
  if {![regexp {^(S?DFF|SDF)} [get_name [$sta_inst liberty_cell]]]} {
    continue
  }
  if {[clock_arrival_ps $sta_inst slow] eq ""} {
    continue
  }
  set on_port_path [expr {[llength [find_timing_paths -from $inputs -to $pin -group_path_count 1]] > 0
      || [llength [find_timing_paths -from $sta_inst -to $outputs -group_path_count 1]] > 0}]
  set inst [sta::sta_to_db_inst $sta_inst]
  set clock_iterm [$inst findITerm CLK]
  set slack [worst_ps -to $pin -path_delay max -corner slow]
  set arrival_before [clock_arrival_ps $sta_inst slow]
  lassign [$inst getLocation] x y
  set stages 0
  while {$slack < $skew_spare && $stages < $skew_stages_max} {
    if {[skew_room_ps $sta_inst] < $skew_keep} {
      break
    }
    # one more stage between the clock pin and its net
    set net [$clock_iterm getNet]
    set buffer [odb::dbInst_create $block $skew_master skewbuf_${skew_buffers}]
    set buffer_net [odb::dbNet_create $block skewnet_${skew_buffers}]
    $buffer_net setSigType CLOCK
    $clock_iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $clock_iterm connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set fits [expr {[skew_room_ps $sta_inst] >= $skew_keep}]
    if {$fits && $on_port_path} {
      set fits [expr {[clock_arrival_ps $sta_inst slow] <= $mean_slow + $skew_window
        && [clock_arrival_ps $sta_inst fast] <= $mean_fast + $skew_window}]
    }
    if {!$fits} {
      # the stage takes too much: take it out again
      $clock_iterm disconnect
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      $clock_iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      break
    }
    incr skew_buffers
    incr stages
    set slack [worst_ps -to $pin -path_delay max -corner slow]
  }
  if {$stages > 0} {
    incr skew_registers
    incr skew_port_registers $on_port_path
    puts [format "eco: skew %s miss %.1f ps, %d stages, now %.1f ps, clock from %.1f to %.1f ps (SS)%s" \
      [$inst getName] $miss $stages $slack $arrival_before [clock_arrival_ps $sta_inst slow] \
      [expr {$on_port_path ? ", on a port path" : ""}]]
  }
}
puts "eco: $skew_registers registers clocked later through $skew_buffers buffers, $skew_port_registers of them on port paths"
global_connect
estimate_parasitics -placement
read_spef_for_corners ${report_prefix}_before.spef
puts [slack_line "after useful skew"]

# slew, load and hold
# Slew is repaired with a small margin, since these are extracted figures.
set held [hold_nets_into_held_cells]
repair_design -slew_margin 10 -cap_margin 10
release_nets $held

# setup
# The route stage repairs setup on global-route parasitics and stops after
# 100 moves. Here every failing endpoint is repaired on the extracted
# layout to a margin of 12 ps, for at most 400 moves; hold is repaired
# after it. The ECO route routes every net again along its guide, so the
# number of changed nets does not bound the moves. The margin covers the
# distance between this stage's estimate and the layout after the ECO
# route: on top-final-v12 this stage read -72.8 ps, and the extracted
# layout after its ECO route and sign-off both read -85.2 ps.
# Sizing only: a buffering move builds its tree from the global routes,
# and on top-final-v5 one net's routes did not reach its pins (RSZ-0074
# at fanout37947), which stopped the stage. Should the repair stop all
# the same, the stage goes on from where it stopped and says so.
if {[sta::worst_slack -corner slow -max] < 0} {
  set held [hold_nets_into_held_cells]
  if {[catch {repair_timing -setup -setup_margin 12 -repair_tns 100 -max_iterations 400 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose} message]} {
    puts "eco: setup repair stopped: $message"
  }
  release_nets $held
}
# hold
# Repaired to 10 ps: on top-final-v9 a repair to 5 ps left +0.5 ps at FF
# against the bank's fast view after the ECO route, while flat timing with
# the bank's own netlist and parasitics read -4.8 ps at bank 3's queue
# inputs (top-flat-v9): the view's hold arcs read about 5 ps kinder than
# the bank's registers do.
repair_timing -hold -hold_margin 10 -verbose

# ECO route
# The placer legalizes the new cells. Every net whose pins changed, or
# whose cells moved or changed size, loses its wire here and gets a new
# global-route guide; the ECO route session then routes every net again
# along its guide (top_eco_route.tcl).
# Cells that the repairs left as they were are locked while the placer
# legalizes, so that only new and resized cells move, and placed again
# after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists old_place($name)]} {
    continue
  }
  if {$old_place($name) eq [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# the repair buffers' supply pins
global_connect
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      if {![info exists old_place([$inst getName])] || $old_place([$inst getName]) ne $now} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: $changed nets routed again"
global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
check_supplies
flow_checks_finish eco_repair

# The router runs in sessions of its own (eco_route.sh), so that a stop
# in it leaves its whole log and does not repeat the repair.
write_db ${report_prefix}_repair.odb
set summary [open ${report_prefix}_repair_summary.txt w]
puts $summary $before
puts $summary "eco: $leaf_count clock leaf buffers"
puts $summary "eco: $skew_registers registers clocked later through $skew_buffers buffers"
puts $summary "eco: $changed nets routed again"
close $summary
