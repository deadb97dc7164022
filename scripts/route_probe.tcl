# Global route probe: routes a placed database with five extra rounds and congestion allowed, so that a
# floorplan can be judged at placement from its overflow by layer and its congestion report, and draws
# the congestion map. It writes no database.
#   PROBE_DB=build/flow/7_place.odb PROBE_OUT=build/flow/reports/probe SRU_BUILD=build/flow \
#     openroad -exit -no_init -threads 4 scripts/route_probe.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/libraries.tcl
read_db $::env(PROBE_DB)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_OUT).rpt
set ::picture $::env(PROBE_OUT).png
gui::show "source scripts/route_probe_picture.tcl" false
