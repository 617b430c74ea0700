name,figure,value
trg_quadrant,bench_frame_cycles,200
trg_quadrant,bench_latency_cycles,23
trg_quadrant,cell_area_um2,201422
trg_quadrant,core_area_um2,436908
trg_quadrant,die_area_um2,440504
trg_quadrant,excepted_endpoints,0
trg_quadrant,exceptions,4
trg_quadrant,hold_slack_ns,0.084303
trg_quadrant,period_ns,12.5
trg_quadrant,power_mw,15.9216
trg_quadrant,setup_slack_ns,0.675297
trg_quadrant,synth_cells,17559
trg_quadrant,timed_endpoints,28807
trg_quadrant,wire_length_um,699534
