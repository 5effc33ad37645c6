source $::env(ORFS_VARS)
set_thread_count $::env(NUM_CORES)
read_db $::env(BANK_DB)

# libraries of one corner
# The bank is built at the slow corner, and the platform names the other
# corners' files alike. The SRAM has a typical view only, which serves all.
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib $::env(LIB_FILES) {
  set lib [string map [list _SS_ _${corner_tag}_] $lib]
  if {![file readable $lib]} {
    error "no $corner Liberty $lib"
  }
  read_liberty $lib
}
set block [ord::get_db_block]
file mkdir $::env(VIEWS_DIR)

# clock of the view
# A propagated view carries the bank's clock tree inside each arc, as the
# top sees it once its own tree is built: setup, hold and clock to output
# count from the clk pin. An ideal view leaves the tree out, for the top's
# stages before its tree, whose clocks are ideal too. Only a database with
# a clock tree gives a propagated view.
set clock_kind $::env(VIEW_CLOCK)
if {$clock_kind eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clock_kind ne "ideal"} {
  error "VIEW_CLOCK is $clock_kind, not propagated or ideal"
}
source $::env(BANK_SDC)
if {$clock_kind eq "propagated" && [llength [get_cells -quiet clkbuf*]] == 0} {
  error "a propagated view needs a clock tree, and [file tail $::env(BANK_DB)] has none"
}

# constraints as read
# write_timing_model counts a driving cell on the clock port into every arc,
# so the views must come from constraints that leave the clock undriven.
set sdc_read $::env(VIEWS_DIR)/mfs_bank_$corner.sdc
write_sdc -no_timestamp $sdc_read
set stream [open $sdc_read]
set constraints [read $stream]
close $stream
if {![regexp {create_clock[^\n]*get_ports \{?clk\}?\]} $constraints]} {
  error "no clock on port clk in $sdc_read"
}
foreach line [split $constraints "\n"] {
  if {[string match "set_driving_cell*" $line] && [regexp {get_ports \{?clk\}?\]} $line]} {
    error "the clock port keeps a driving cell: $line"
  }
}

# parasitics
# A routed database comes with its extracted SPEF, which gives the arcs
# their real wire delays; a placed one is estimated.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
  if {![file readable $::env(BANK_SPEF)]} {
    error "no SPEF $::env(BANK_SPEF)"
  }
  read_spef $::env(BANK_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name mfs_bank_$corner -cell_name mfs_bank $::env(VIEWS_DIR)/mfs_bank_$corner.lib

# the partition routes M1 to M6 over its whole outline, so those layers are
# blocked over the whole outline in the abstract, not wire by wire; the
# abstract is the same from a placed or a routed database
if {$corner eq "slow" && $clock_kind eq "ideal"} {
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[$block getTech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $::env(VIEW_LEF)
}
