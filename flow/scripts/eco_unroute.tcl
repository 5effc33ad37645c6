source $::env(ORFS_VARS)
read_db $::env(ECO_ROUTE_DB)

# A pin without access point (DRT-1231) lies on a net that kept its wire.
# That net loses its wire, so that the router reaches the pin afresh. The
# layout's names keep their escapes, as the router prints them.
set block [ord::get_db_block]
set split [string last / $::env(ECO_PIN)]
set inst [$block findInst [string range $::env(ECO_PIN) 0 [expr {$split - 1}]]]
if {$split < 0 || $inst eq "NULL"} {
  error "no cell for pin $::env(ECO_PIN) in the layout"
}
set iterm [$inst findITerm [string range $::env(ECO_PIN) [expr {$split + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "no connected pin $::env(ECO_PIN) in the layout"
}
set net [$iterm getNet]
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
puts "eco_unroute: [$net getName] loses its wire"
write_db $::env(ECO_RETRY_DB)
