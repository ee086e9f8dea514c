source [file join [file dirname [file normalize [info script]]] load.tcl]

load_stage 4_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer's timing mode rebuffers high-fanout nets into chains by the
# slack that it sees with ideal clocks, which made the core reset's recovery
# paths run through 30 buffers. The reset trees that synthesis left are kept
# from it, and the placement stage builds them up by fanout.
foreach net [reset_tree_nets] {
  set_dont_touch [get_nets [$net getName]]
}

# The FFT band's multiplier logic fills its gcells up to the router's
# capacity. The placer estimates routes with the router's own layer
# adjustments and spreads cells where that estimate overflows.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
save_stage 5_global_place
