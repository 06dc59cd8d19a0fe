# Layer adjustments for global routing. With the platform's 0.25 on every layer,
# run hold-repair left M2 and M3 at 35% and 41% of their capacity and M7 at 1%,
# and detailed routing ended its first iteration with 39,636 violations, nearly
# all on M2 and M3. Pin access needs most of M2, so global routing keeps half
# of it and 40% of M3 free and may fill the upper layers further.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
