# Room for useful skew at the top's setup misses.
#
# For every register whose data input misses setup at the slow corner on
# the final layout (flow constraints, extracted parasitics), this report
# gives what a later clock at that register would cost elsewhere:
#   in_setup     slack into its data pin at SS (the miss)
#   out_setup    worst setup slack of the paths it launches, at SS
#   in_hold      worst hold slack into its data pin at FF and at SS
#   scan_hold    worst hold slack into its scan input and scan enable at FF,
#                which hold buffers can mend, since those paths have a
#                whole shift cycle of setup
#   out_hold     worst hold slack of the paths it launches, at FF
# A clock later by d moves in_setup and out_hold up by d and out_setup and
# in_hold down by d. The room is min(out_setup, in_hold at FF and SS); a
# register whose room covers its miss is listed as "fits". Clock gate
# enables and other non-register endpoints are listed with their miss only.
#
# Environment: ORFS_VARS, TOP_BUILD, TOP_SDC, SKEW_REPORT, NUM_CORES.
# The script fails when a file is missing or the timer finds no endpoint
# at all; a layout without a setup miss gives an empty list.

source $::env(ORFS_VARS)
set here [file dirname [file normalize [info script]]]
source $here/../flow/scripts/flow_checks.tcl
source $here/../flow/scripts/bank_view_kind.tcl
use_propagated_bank_views
set_thread_count $::env(NUM_CORES)

foreach name {6_final.odb 6_final.spef} {
  if {![file readable $::env(TOP_BUILD)/$name]} {
    error "skew_room: no $::env(TOP_BUILD)/$name"
  }
}
read_db $::env(TOP_BUILD)/6_final.odb
read_corner_libraries
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BUILD)/6_final.spef
}

# the worst slack over every path group: a search returns one path for
# each group, and the first need not be the worst
proc worst {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

if {[llength [find_timing_paths -path_delay max -corner slow -group_path_count 1]] == 0} {
  error "skew_room: the timer finds no path at SS"
}
# The timer frees a search's paths at its next search, so the endpoints
# are copied out first.
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  lappend ends [list [$path pin] [expr {[$path slack] * 1e12}]]
}
set report [open $::env(SKEW_REPORT) w]
puts $report [format "%-52s %9s %9s %9s %9s %9s %9s %9s  %s" register in_setup out_setup \
  in_hold_ff in_hold_ss out_hold_ff scan_hold room verdict]
set misses 0
set fits 0
set others 0
foreach end $ends {
  lassign $end pin miss
  set pin_name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    puts $report [format "%-52s %9s   (an output port)" $pin_name [ps $miss]]
    incr others
    continue
  }
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  set cell_name [get_name [$inst liberty_cell]]
  if {[$pin port_name] ne "D" || ![regexp {^(S?DFF|SDF)} $cell_name]} {
    puts $report [format "%-52s %9s   (not a register's data pin: %s)" $pin_name [ps $miss] $cell_name]
    incr others
    continue
  }
  incr misses
  set out_setup [worst -from $inst -path_delay max -corner slow]
  set in_hold_ff [worst -to $pin -path_delay min -corner fast]
  set in_hold_ss [worst -to $pin -path_delay min -corner slow]
  set scan_pins [get_pins -quiet [list $inst_name/SI $inst_name/SE]]
  set scan_hold_ff ""
  if {[llength $scan_pins] > 0} {
    set scan_hold_ff [worst -to $scan_pins -path_delay min -corner fast]
  }
  set out_hold_ff [worst -from $inst -path_delay min -corner fast]
  set room ""
  foreach value [list $out_setup $in_hold_ff $in_hold_ss] {
    if {$value ne "" && ($room eq "" || $value < $room)} {
      set room $value
    }
  }
  set verdict "short"
  if {$room ne "" && $room >= -$miss} {
    set verdict "fits"
    incr fits
  }
  puts $report [format "%-52s %9s %9s %9s %9s %9s %9s %9s  %s" $inst_name [ps $miss] \
    [ps $out_setup] [ps $in_hold_ff] [ps $in_hold_ss] [ps $out_hold_ff] [ps $scan_hold_ff] \
    [ps $room] $verdict]
}
close $report
puts "skew_room: $misses registers miss setup at SS, $fits of them with room for a later clock that covers the miss; $others other endpoints miss"
