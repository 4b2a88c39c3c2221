name,figure,value
ec_partition,bench_cancelled_msps,16.67
ec_partition,bench_rx_to_can_cycles,7
ec_partition,cell_area_um2,318304
ec_partition,cell_power_mw,23.6157
ec_partition,core_area_um2,1.01588e+06
ec_partition,die_area_um2,1.0341e+06
ec_partition,excepted_endpoints,0
ec_partition,exceptions,6
ec_partition,hold_slack_ns,0.079409
ec_partition,period_ns,7.5
ec_partition,power_mw,46.9233
ec_partition,setup_slack_ns,1.28419
ec_partition,synth_cells,15084
ec_partition,timed_endpoints,20859
ec_partition,wire_length_um,812329
ec_partition_150,bench_cancelled_msps,18.75
ec_partition_150,bench_rx_to_can_cycles,7
ec_partition_150,cell_area_um2,318304
ec_partition_150,core_area_um2,1.01588e+06
ec_partition_150,die_area_um2,1.0341e+06
ec_partition_150,excepted_endpoints,0
ec_partition_150,exceptions,6
ec_partition_150,hold_slack_ns,0.079409
ec_partition_150,period_ns,6.666
ec_partition_150,power_mw,52.7934
ec_partition_150,setup_slack_ns,0.450187
ec_partition_150,synth_cells,15084
ec_partition_150,timed_endpoints,20859
ec_partition_150,wire_length_um,812329
gangkhar_ec,bench_cancelled_msps,16.67
gangkhar_ec,bench_rx_to_can_cycles,7
gangkhar_ec,cell_area_um2,505815
gangkhar_ec,cell_power_mw,13.7469
gangkhar_ec,core_area_um2,6.2909e+06
gangkhar_ec,die_area_um2,6.2909e+06
gangkhar_ec,excepted_endpoints,866
gangkhar_ec,exceptions,14
gangkhar_ec,hold_slack_ns,0.130419
gangkhar_ec,max_delays_ns,7.5
gangkhar_ec,period_ns,7.5
gangkhar_ec,power_mw,205.967
gangkhar_ec,setup_slack_ns,1.29793
gangkhar_ec,synth_cells,21461
gangkhar_ec,timed_endpoints,23502
gangkhar_ec,wire_length_um,2.87392e+06
gangkhar_ec_150,bench_cancelled_msps,18.75
gangkhar_ec_150,bench_rx_to_can_cycles,7
gangkhar_ec_150,cell_area_um2,505815
gangkhar_ec_150,core_area_um2,6.2909e+06
gangkhar_ec_150,die_area_um2,6.2909e+06
gangkhar_ec_150,excepted_endpoints,866
gangkhar_ec_150,exceptions,14
gangkhar_ec_150,hold_slack_ns,0.130419
gangkhar_ec_150,max_delays_ns,6.666
gangkhar_ec_150,period_ns,6.666
gangkhar_ec_150,power_mw,231.727
gangkhar_ec_150,setup_slack_ns,0.46393
gangkhar_ec_150,synth_cells,21461
gangkhar_ec_150,timed_endpoints,23502
gangkhar_ec_150,wire_length_um,2.87392e+06
