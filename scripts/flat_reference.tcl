# run by scripts/flat_timing.tcl, which reads the reference_pin lines of its log

suppress_message STA 1212
foreach lib $::env(FLAT_TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)

foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.+)$} $key -> clock pin
  puts "reference_pin $clock $pin [get_property [get_pins $pin] arrival_max_rise]"
}
