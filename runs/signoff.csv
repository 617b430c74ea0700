name,figure,value
kylite_trg,bench_frame_cycles,200
kylite_trg,bench_latency_cycles,23
kylite_trg,cell_area_um2,285387
kylite_trg,core_area_um2,7.38569e+06
kylite_trg,die_area_um2,7.50505e+06
kylite_trg,excepted_endpoints,15759
kylite_trg,exceptions,24
kylite_trg,hold_slack_ns,0.097769
kylite_trg,max_delays_ns,12.5
kylite_trg,period_ns,12.5
kylite_trg,power_mw,148.853
kylite_trg,setup_slack_ns,0.396819
kylite_trg,synth_cells,9562
kylite_trg,timed_endpoints,39013
kylite_trg,wire_length_um,3.2689e+06
trg_quadrant,bench_frame_cycles,200
trg_quadrant,bench_latency_cycles,23
trg_quadrant,cell_area_um2,202724
trg_quadrant,core_area_um2,416645
trg_quadrant,die_area_um2,420175
trg_quadrant,excepted_endpoints,0
trg_quadrant,exceptions,4
trg_quadrant,hold_slack_ns,0.081299
trg_quadrant,period_ns,12.5
trg_quadrant,power_mw,15.9362
trg_quadrant,setup_slack_ns,0.39003
trg_quadrant,synth_cells,17559
trg_quadrant,timed_endpoints,28807
trg_quadrant,wire_length_um,709545
