name,figure,value
ec_partition,bench_cancelled_msps,16.67
ec_partition,bench_rx_to_can_cycles,7
ec_partition,cell_area_um2,330087
ec_partition,core_area_um2,1.14679e+06
ec_partition,die_area_um2,1.16617e+06
ec_partition,excepted_endpoints,0
ec_partition,exceptions,6
ec_partition,hold_slack_ns,0.023985
ec_partition,period_ns,7.5
ec_partition,power_mw,35.9155
ec_partition,setup_slack_ns,0.43455
ec_partition,synth_cells,17102
ec_partition,timed_endpoints,20859
ec_partition,wire_length_um,835704
gangkhar_ec,bench_cancelled_msps,16.67
gangkhar_ec,bench_rx_to_can_cycles,7
gangkhar_ec,cell_area_um2,464508
gangkhar_ec,core_area_um2,6.94047e+06
gangkhar_ec,die_area_um2,6.94047e+06
gangkhar_ec,excepted_endpoints,632
gangkhar_ec,exceptions,14
gangkhar_ec,hold_slack_ns,0.118492
gangkhar_ec,max_delays_ns,7.5
gangkhar_ec,period_ns,7.5
gangkhar_ec,power_mw,182.468
gangkhar_ec,setup_slack_ns,0.174999
gangkhar_ec,synth_cells,20348
gangkhar_ec,timed_endpoints,21812
gangkhar_ec,wire_length_um,2.7625e+06
