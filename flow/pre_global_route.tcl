source [file join [file dirname [info script]] port_buffers.tcl]

# ROUTING ADJUSTMENTS
# The platform holds back a quarter of every layer. Where a level gives its own share a layer,
# that share replaces it, set here so that the placer keeps the platform's.
if {[info exists ::env(ROUTING_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
