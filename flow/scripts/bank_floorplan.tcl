source $::env(ORFS_VARS)
set scripts [file dirname [info script]]
source $scripts/flow_checks.tcl
set_thread_count $::env(NUM_CORES)

# libraries and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
link_design mfs_bank

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# synthesized cells
set synth_cells 0
set synth_buffers 0
foreach inst [$block getInsts] {
  incr synth_cells
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr synth_buffers
  }
}

# scan flops
# The swap comes first so that the core is sized from the scan netlist and the
# constraints are read against the final instance pins.
source $scripts/scan_swap.tcl

read_checked_sdc $::env(BANK_SDC)

# SRAMs by master, numbered by their wrapper instance
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {u_sram([0-9]+)} [$inst getName] -> index]} {
      error "floorplan: SRAM [$inst getName] has no index"
    }
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 8} {
  error "floorplan: found [dict size $srams] SRAMs, expected 8"
}
set sram_master [$db findMaster fakeram_256x128]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# placement site and M4 tracks
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_pitch [expr {2 * [$site getWidth]}]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_pitch [$m4 getPitch]
# The platform starts its M4 tracks a quarter pitch from the die edge, which
# the track check below confirms once the tracks are made.
set m4_offset [expr {$m4_pitch / 4}]

# die margin
# The margin is the smallest step on the row, site and M4 track grids, so the
# rows and SRAM pins keep their alignment, and it keeps the outer rails and
# their vias inside the die.
set die_margin $row_height
while {$die_margin % $m4_pitch != 0 || $die_margin % $site_pitch != 0} {
  incr die_margin $row_height
}

# core height
# Two rows of SRAMs stand on the west side with a gap between them for the
# write-data repeaters. The north row is flipped (MX, R180), so the core height
# is stepped by rows until its pins land on M4 tracks too.
set clk_box [[$sram_master findMTerm clk] getBBox]
set clk_center [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
set middle_gap_min [expr {12 * $dbu}]
set core_height [expr {2 * $sram_height + $middle_gap_min}]
set core_height [expr {(($core_height + $row_height - 1) / $row_height) * $row_height}]
while {($core_height - $clk_center - $m4_offset) % $m4_pitch != 0} {
  incr core_height $row_height
}

# pairs of SRAMs facing across their pin channel, two pairs a row
set pin_channel [expr {10 * $dbu}]
set pair_width [expr {2 * $sram_width + $pin_channel}]

# core width
# The core is sized for the target utilization of cells, taps and macros,
# 53% of the placed design. Placement adds buffers and resizes cells: in run
# bank-final-r the standard cells other than taps grew from 2331.1 um2
# synthesized to 2525.6 um2 placed (a factor of 1.083), which left 53.72%
# on a core sized for 53% of the synthesized cells. The core is sized for
# the placed cell area.
# Taps are counted in a first pass, then the core is laid out again.
set utilization 0.53
set placement_growth 1.083
set halo_x [expr {10 * $site_pitch}]
set halo_y [expr {2 * $row_height}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area 0.0

foreach pass {first final} {
  set core_area [expr {($placement_growth * $cell_area + $macro_area + $tap_area) / $utilization}]
  set core_width [expr {int(ceil($core_area * $dbu * $dbu / $core_height / $site_pitch)) * $site_pitch}]

  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      odb::dbInst_destroy $inst
    }
  }
  set margin_um [expr {double($die_margin) / $dbu}]
  set core_um [list $margin_um $margin_um [expr {double($die_margin + $core_width) / $dbu}] \
    [expr {double($die_margin + $core_height) / $dbu}]]
  set die_um [list 0 0 [expr {double($core_width + 2 * $die_margin) / $dbu}] \
    [expr {double($core_height + 2 * $die_margin) / $dbu}]]
  initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_um -core_area $core_um

  # SRAMs
  # Pairs 0 and 1 form the south row and pairs 2 and 3 the north row, the
  # lower pair on the west core edge. In each pair the even SRAM has its pins
  # turned east and the odd one west. The north row is flipped as well, so
  # that the address, control and clock pins of all eight line the gap.
  dict for {index inst} $srams {
    set pair [expr {$index / 2}]
    set x [expr {$die_margin + ($pair % 2) * $pair_width + ($index % 2) * ($sram_width + $pin_channel)}]
    if {$pair < 2} {
      set y $die_margin
      set orient [expr {$index % 2 ? "R0" : "MY"}]
    } else {
      set y [expr {$die_margin + $core_height - $sram_height}]
      set orient [expr {$index % 2 ? "MX" : "R180"}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }

  # taps
  # Rows are cut around the SRAMs with a halo, which keeps cells clear of the
  # macro edges and the macro grid.
  tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [expr {double($halo_x) / $dbu}] \
    -halo_width_y [expr {double($halo_y) / $dbu}]

  set tap_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      incr tap_count
    }
  }
  set tap_area [expr {$tap_count * double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
}
source $::env(MAKE_TRACKS)

# SRAM pins on tracks
set m4_grid [$block findTrackGrid $m4]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
dict for {index inst} $srams {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      flow_fail "SRAM pin [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

set core_um [list [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}]]
set used [expr {($cell_area + $macro_area + $tap_area) / ([lindex $core_um 0] * [lindex $core_um 1])}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, %d taps %.1f um2, macros %.1f um2, utilization %.2f%%" \
  {*}$core_um $cell_area $tap_count $tap_area $macro_area [expr {100 * $used}]]
set summary [open $::env(BANK_BUILD)/2_floorplan_summary.txt w]
puts $summary "synthesized_cells $synth_cells"
puts $summary "synthesized_cells_without_buffers [expr {$synth_cells - $synth_buffers}]"
puts $summary "scan_flops $scan_flops"
puts $summary "scan_chains $chain_count"
puts $summary "flops_per_chain_max [expr {($scan_flops + $chain_count - 1) / $chain_count}]"
puts $summary [format "core_um %.3f %.3f" {*}$core_um]
puts $summary [format "die_um %.3f %.3f" [lindex $die_um 2] [lindex $die_um 3]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $used}]]
close $summary

# power grid
source $scripts/bank_pdn.tcl

# pins
# Every signal pin is on the east edge, in bus order from south to north and
# alternately on M4 and M6. Requests of cores 0 and 1 enter at the south end
# and those of cores 2 and 3 at the north end, so that they spread over the
# edge, while the clock, credits and the return bus sit in the middle.
set pin_groups {
  req0_valid req0_write req0_addr req0_data req0_tag
  req1_valid req1_write req1_addr req1_data req1_tag
  req_credit wr_done clk rst_n scan_en scan_in scan_out
  ret_valid ret_core ret_tag ret_data
  req2_valid req2_write req2_addr req2_data req2_tag
  req3_valid req3_write req3_addr req3_data req3_tag
}
set pins {}
foreach group $pin_groups {
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${group}(\\\[(\[0-9\]+)\\\])?\$" [$term getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$term getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port matches $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
set signal_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL"} {
    incr signal_count
  }
}
if {[llength $pins] != $signal_count} {
  error "floorplan: [llength $pins] of $signal_count signal ports are in the pin order"
}

# M6 pins stay off the rows of the M6 supply straps, so that no pin has to
# leave by a via under a strap.
set m6 [[ord::get_db_tech] findLayer M6]
set strap_rows {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend strap_rows [list [$box yMin] [$box yMax]]
      }
    }
  }
}

# next free track at or above the wanted height, clear of the blocked rows
proc track_position {layer_grid pitch clearance blocked wanted} {
  set origin [lindex [$layer_grid getGridPatternY 0] 0]
  set y [expr {$origin + (($wanted - $origin + $pitch - 1) / $pitch) * $pitch}]
  foreach row [lsort -integer -index 0 $blocked] {
    if {$y + $clearance > [lindex $row 0] && $y - $clearance < [lindex $row 1]} {
      set y [expr {$origin + (([lindex $row 1] + $clearance - $origin) / $pitch + 1) * $pitch}]
    }
  }
  return $y
}

# Pins keep their order, and pins of one layer a free track between them.
set die [$block getDieArea]
set m6_pitch [$m6 getPitch]
set m6_grid [$block findTrackGrid $m6]
set pin_low [expr {[$die yMin] + $die_margin}]
set pin_high [expr {[$die yMax] - $die_margin}]
set pin_step [expr {double($pin_high - $pin_low - 8 * $m6_pitch) / ([llength $pins] - 1)}]
set pin_length 500
set pin_x [expr {double([$die xMax] - $pin_length / 2) / $dbu}]
set last_m4 0
set last_m6 0
set last_y 0
set index 0
foreach name $pins {
  set wanted [expr {max($pin_low + round($index * $pin_step), $last_y)}]
  if {$index % 2 == 0} {
    set layer M4
    set y [track_position $m4_grid $m4_pitch 0 {} [expr {max($wanted, $last_m4 + 2 * $m4_pitch)}]]
    set last_m4 $y
    set width [$m4 getWidth]
  } else {
    set layer M6
    set y [track_position $m6_grid $m6_pitch $m6_pitch $strap_rows [expr {max($wanted, $last_m6 + 2 * $m6_pitch)}]]
    set last_m6 $y
    set width [$m6 getWidth]
  }
  if {$y > $pin_high} {
    error "floorplan: pin $name does not fit on the east edge"
  }
  set last_y $y
  place_pin -pin_name $name -layer $layer -force_to_die_boundary -placed_status \
    -location [list $pin_x [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($width) / $dbu}]]
  incr index
}

# checks
check_macros
check_supplies -floorplanning
check_constraints
flow_checks_finish floorplan

write_db $::env(BANK_BUILD)/2_floorplan.odb
