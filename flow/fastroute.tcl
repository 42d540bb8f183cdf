# Cardigan-SEQ global routing layers and their derating
#
# The platform derates every layer by 25% for pin access. On the compact derivative M6
# carries no pin and grade 1200's straps already take its tracks out of the capacity, so it
# is derated by 15%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if { [info exists ::env(GRT_M6_ADJUSTMENT)] } {
  set_global_routing_layer_adjustment M6 $::env(GRT_M6_ADJUSTMENT)
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
