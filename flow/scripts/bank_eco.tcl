source $::env(ORFS_VARS)
source [file dirname [info script]]/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(BANK_BUILD)/5_route.odb

read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(BANK_SDC)
source $::env(SET_RC_TCL)
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set report_prefix $::env(BANK_BUILD)/5_1_eco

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

read_spef_for_corners ${report_prefix}_before.spef
set before [slack_line "before"]
puts $before

array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
}
array set old_place {}
foreach inst [$block getInsts] {
  set old_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental
estimate_parasitics -placement
read_spef_for_corners ${report_prefix}_before.spef

# setup by sizing on the extracted layout, then hold
# The route stage's hold buffers on the SRAM write data can drive long
# wires at high slew, which the global route's estimate reads 25 ps too
# fast. Sizing alone mends them and keeps the ECO route small.
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 60 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
}
repair_timing -hold -hold_margin 5 -verbose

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
global_route -end_incremental
check_supplies
flow_checks_finish eco_repair
write_db ${report_prefix}_repair.odb
set summary [open ${report_prefix}_repair_summary.txt w]
puts $summary $before
puts $summary "eco: $changed nets routed again"
close $summary
