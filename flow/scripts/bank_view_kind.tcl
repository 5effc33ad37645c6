# bank views
# Synthesis, floorplan and placement read the bank's ideal-clock views, as
# the top's own clock is ideal there. From the top's clock tree on, each
# stage reads the propagated views, which carry the bank's tree in every
# arc, from the folder above.
proc use_propagated_bank_views {} {
  foreach name {LIB_FILES ADDITIONAL_LIBS} {
    if {![string match */views/ideal/mfs_bank_slow.lib* $::env($name)]} {
      error "$name names no ideal bank view to replace"
    }
    set ::env($name) [string map {/views/ideal/mfs_bank_ /views/mfs_bank_} $::env($name)]
  }
}
