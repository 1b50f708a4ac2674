# ============================================================================
# pre_global_place.tcl : channel mouths, and the core reset kept whole
# ============================================================================

source grade/pre_global_place.tcl
source v2/core_reset.tcl

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# The placer's repair buffered the core reset as chains of up to 30 buffers.
# The net that carries every reset pin is kept as synthesis left it, and a
# planned tree is built on it after detailed placement. The nets of the
# enable logic beside it stay free for repair.
set reset_net [core_reset_net]
set_dont_touch [get_nets [$reset_net getName]]
puts "place: core reset [$reset_net getName] with [reset_pin_count $reset_net] reset pins kept from repair"
