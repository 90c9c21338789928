# global route of a placed database, for its congestion before the clock tree: a few rounds only, so
# that the overflow map is read in minutes rather than after the router's full effort
# env: DATABASE, REPORT, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER
read_db $::env(DATABASE)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 5 -congestion_report_file $::env(REPORT).rpt -allow_congestion -verbose
