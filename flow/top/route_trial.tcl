# global route of the placed top, for congestion alone
read_db $::env(TOP_RESULTS)/3_place.odb
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(TOP_REPORTS)/route_trial_congestion.rpt -allow_congestion -verbose
write_guides $::env(TOP_REPORTS)/route_trial.guide
