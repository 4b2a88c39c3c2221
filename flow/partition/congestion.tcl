# Trial global route of the placed partition, for its congestion map
source [file dirname [info script]]/setup.tcl
load_stage 4_place

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/4_place_congestion.rpt
