source $::env(ORFS_VARS)
read_db $::env(ECO_ROUTE_DB)

# A pin without access point (DRT-1231) lies beside a cell that the repair
# moved or resized, on a net that kept its wire. Every net of that pin's
# cell loses its wire, so that the router reaches the pin afresh.
set block [ord::get_db_block]
set iterm [$block findITerm $::env(ECO_PIN)]
if {$iterm eq "NULL"} {
  error "no pin $::env(ECO_PIN) in the layout"
}
set inst [$iterm getInst]
foreach pin [$inst getITerms] {
  set net [$pin getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts "eco_unroute: [$net getName] loses its wire"
  }
}
write_db $::env(ECO_RETRY_DB)
