source $::env(ORFS_VARS)
set scripts [file dirname [info script]]
source $scripts/flow_checks.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(TOP_BUILD)/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst u_sensor]
set body [$sensor getBBox]

# supplies
# The sensor takes its own VDD_SENSOR and shares VSS with the core.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SENSOR

# bump lattice
# Each rail has bumps on a 50 um grid, with VSS offset by half a pitch in x
# and y. The lattice is set so that the sensor centre falls on a free site
# of the checkerboard, where the VDD_SENSOR bump goes.
set bump_pitch 50.0
set sensor_x [expr {([$body xMin] + [$body xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$body yMin] + [$body yMax]) / 2.0 / $dbu}]
set lattice_x [expr {fmod($sensor_x - $bump_pitch / 2, $bump_pitch)}]
set lattice_y [expr {fmod($sensor_y, $bump_pitch)}]

# M8 and M9 straps
# With a VDD and a VSS strap every 10 um, 5 um apart, two straps of a rail
# pass under every 16 um pad of that rail, at -4 and +6 um from its centre.
set top_pitch 10.0
set top_width 1.6
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set core [$block getCoreArea]
set m9_offset [expr {fmod($lattice_x + 6.0 - [$core xMin] / double($dbu), $top_pitch)}]
set m8_offset [expr {fmod($lattice_y + 6.0 - [$core yMin] / double($dbu), $top_pitch)}]

# standard cell grid
# M5 and M6 repeat the bank's own grid, but M5 starts half a pitch in: at
# 0.3 um its via stacks down to the rails left M3 and M4 pads beside the
# west edge's M4 pins, and 113 of the first route's 120 markers were
# shorts between them.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $m8_offset -starts_with POWER -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $m9_offset -starts_with POWER -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
define_pdn_grid -name bank -voltage_domains CORE -macro -cells mfs_bank \
  -orient {R0 MY} -halo {3.0 5.0 3.0 5.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# sensor
# pdngen clears the core straps from the sensor's halo on M7 to M9, and
# VDD_SENSOR takes its own M8 and M9 straps there, 5 um apart, down to the
# sensor's M7 pins. The core M6 straps run on over the body and join the
# sensor's VSS pins from below, so that the shared ground is one net in metal.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells temp_voltage_sensor \
  -grid_over_boundary -halo {3.0 3.0 3.0 3.0}
add_pdn_stripe -grid sensor -layer M8 -width 1.2 -pitch 5.0 -offset 2.0 -nets {VDD_SENSOR}
add_pdn_stripe -grid sensor -layer M9 -width 1.2 -pitch 5.0 -offset 2.0 -nets {VDD_SENSOR}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

# The sensor's signal pins stand on M5 at its east edge and are reached
# from M6, but the core M6 straps run over them at 5.4 um pitch: in a
# scratch route from the first global route, the six markers left after
# 30 iterations were all at sensor_value[2] under a VSS strap. A blockage
# on M6 over the pin column, from 0.5 um inside the body to the halo's
# edge and 0.6 um beyond the end pins, cuts the straps there while pdngen
# runs; it is removed afterwards so that the router may use M6 over it.
set pin_x0 ""
foreach iterm [$sensor getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set bbox [$iterm getBBox]
  if {$pin_x0 eq ""} {
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox yMax]] pin_x0 pin_y0 pin_y1
  }
  set pin_x0 [expr {min($pin_x0, [$bbox xMin])}]
  set pin_y0 [expr {min($pin_y0, [$bbox yMin])}]
  set pin_y1 [expr {max($pin_y1, [$bbox yMax])}]
}
if {$pin_x0 eq ""} {
  error "pdn: u_sensor has no signal pins"
}
set pin_cut [odb::dbObstruction_create $block [[$block getTech] findLayer M6] \
  [expr {$pin_x0 - round(0.5 * $dbu)}] [expr {$pin_y0 - round(0.6 * $dbu)}] \
  [expr {[$body xMax] + round(3.0 * $dbu)}] [expr {$pin_y1 + round(0.6 * $dbu)}]]

pdngen

odb::dbObstruction_destroy $pin_cut
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMax] > $pin_x0 - round(0.5 * $dbu) && [$box xMin] < [$body xMax] + round(3.0 * $dbu)
          && [$box yMax] > $pin_y0 - round(0.6 * $dbu) && [$box yMin] < $pin_y1 + round(0.6 * $dbu)} {
        error "pdn: a $net_name M6 strap still crosses the sensor's pin column"
      }
    }
  }
}
puts [format "pdn: M6 cut over the sensor's pins, x %.3f to %.3f, y %.3f to %.3f um" \
  [expr {($pin_x0 - round(0.5 * $dbu)) / double($dbu)}] [expr {([$body xMax] + round(3.0 * $dbu)) / double($dbu)}] \
  [expr {($pin_y0 - round(0.6 * $dbu)) / double($dbu)}] [expr {($pin_y1 + round(0.6 * $dbu)) / double($dbu)}]]

# the platform gives M8 and M9 no resistance, which stops the power checks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# M9 shapes of a net, in um
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]
      }
    }
  }
  return $straps
}

# bumps
# A bump counts where its whole 16 um pad lies on the die and off the notch.
# It is modelled as points every 4 um along each strap of its rail under the
# pad, which is the form that the sign-off's power.sources takes.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
proc pad_fits {x y} {
  upvar die_width width die_height height notch_x notch_x notch_y notch_y
  if {$x - 8 < 0 || $y - 8 < 0 || $x + 8 > $width || $y + 8 > $height} {
    return 0
  }
  return [expr {$x + 8 <= $notch_x || $y + 8 <= $notch_y}]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {[$box xMin] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
  }
}

set bumps {}
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
  for {set x [expr {$lattice_x + $shift * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$lattice_y + $shift * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {[pad_fits $x $y]} {
        lappend bumps $net_name $x $y
      }
    }
  }
}
lappend bumps VDD_SENSOR $sensor_x $sensor_y

set straps [dict create]
foreach net_name {VDD VSS VDD_SENSOR} {
  dict set straps $net_name [m9_straps $net_name]
}
set sources [dict create VDD {} VSS {} VDD_SENSOR {}]
set bump_count [dict create VDD 0 VSS 0 VDD_SENSOR 0]
foreach {net_name x y} $bumps {
  set points {}
  foreach strap [dict get $straps $net_name] {
    lassign $strap x0 y0 x1 y1
    set strap_x [expr {($x0 + $x1) / 2}]
    if {abs($strap_x - $x) > 8} {
      continue
    }
    foreach offset {-6 -2 2 6} {
      set point_y [expr {$y + $offset}]
      if {$point_y >= $y0 && $point_y <= $y1} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
  if {[llength $points] == 0} {
    flow_fail "bump of $net_name at ($x, $y) has no strap under its pad"
    continue
  }
  dict lappend sources $net_name {*}$points
  dict incr bump_count $net_name
}

set stream [open $::env(TOP_BUILD)/power_sources.toml w]
puts $stream "# generated by flow/scripts/top_pdn.tcl: bumps as points on the M9 straps under each pad"
puts $stream "\[power\]"
dict for {net_name points} $sources {
  puts $stream "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "pdn: $net_name [dict get $bump_count $net_name] bumps, [llength $points] source points"
}
close $stream

# VDD_SENSOR pin
# pdngen makes block pins only from core grids, so the sensor bump gets its
# pin here, on the VDD_SENSOR straps under its pad.
set term [odb::dbBTerm_create [$block findNet VDD_SENSOR] VDD_SENSOR]
$term setSigType POWER
$term setIoType INOUT
set pin [odb::dbBPin_create $term]
set m9 [[ord::get_db_tech] findLayer M9]
foreach strap [dict get $straps VDD_SENSOR] {
  lassign $strap x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2 - $sensor_x) <= 8} {
    odb::dbBox_create $pin $m9 [expr {round($x0 * $dbu)}] [expr {round(max($y0, $sensor_y - 8) * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(min($y1, $sensor_y + 8) * $dbu)}]
  }
}
$pin setPlacementStatus FIRM

# checks
check_supplies
if {[catch {check_power_grid -net VDD_SENSOR} message]} {
  flow_fail "check_power_grid -net VDD_SENSOR: $message"
}

flow_checks_finish pdn
write_db $::env(TOP_BUILD)/2_floorplan.odb
