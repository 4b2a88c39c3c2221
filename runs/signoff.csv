name,figure,value
ec_partition,bench_cancelled_msps,16.67
ec_partition,bench_rx_to_can_cycles,7
ec_partition,cell_area_um2,331504
ec_partition,core_area_um2,1.01588e+06
ec_partition,die_area_um2,1.0341e+06
ec_partition,excepted_endpoints,0
ec_partition,exceptions,6
ec_partition,hold_slack_ns,0.099941
ec_partition,period_ns,7.5
ec_partition,power_mw,36.068
ec_partition,setup_slack_ns,0.405524
ec_partition,synth_cells,17102
ec_partition,timed_endpoints,20859
ec_partition,wire_length_um,864533
gangkhar_ec,bench_cancelled_msps,16.67
gangkhar_ec,bench_rx_to_can_cycles,7
gangkhar_ec,cell_area_um2,469064
gangkhar_ec,core_area_um2,6.2909e+06
gangkhar_ec,die_area_um2,6.2909e+06
gangkhar_ec,excepted_endpoints,632
gangkhar_ec,exceptions,14
gangkhar_ec,hold_slack_ns,0.132751
gangkhar_ec,max_delays_ns,7.5
gangkhar_ec,period_ns,7.5
gangkhar_ec,power_mw,183.603
gangkhar_ec,setup_slack_ns,0.612321
gangkhar_ec,synth_cells,20463
gangkhar_ec,timed_endpoints,21806
gangkhar_ec,wire_length_um,2.75592e+06
gangkhar_ec_eco,bench_cancelled_msps,16.67
gangkhar_ec_eco,bench_rx_to_can_cycles,7
gangkhar_ec_eco,cell_area_um2,474778
gangkhar_ec_eco,core_area_um2,6.2909e+06
gangkhar_ec_eco,die_area_um2,6.2909e+06
gangkhar_ec_eco,excepted_endpoints,824
gangkhar_ec_eco,exceptions,14
gangkhar_ec_eco,hold_slack_ns,0.13671
gangkhar_ec_eco,max_delays_ns,7.5
gangkhar_ec_eco,period_ns,7.5
gangkhar_ec_eco,power_mw,183.987
gangkhar_ec_eco,setup_slack_ns,0.314083
gangkhar_ec_eco,synth_cells,20784
gangkhar_ec_eco,timed_endpoints,22072
gangkhar_ec_eco,wire_length_um,2.82159e+06
