name,figure,value
fbc_engine,bench_in_pixels_per_kcycle,8000
fbc_engine,bench_out_bytes_per_kcycle,16000
fbc_engine,bench_steady_end_ns,1714
fbc_engine,bench_steady_start_ns,690
fbc_engine,cell_area_um2,5989.92
fbc_engine,core_area_um2,13291.8
fbc_engine,die_area_um2,13794.5
fbc_engine,excepted_endpoints,0
fbc_engine,exceptions,2
fbc_engine,hold_slack_ns,0.005459
fbc_engine,period_ns,1
fbc_engine,power_mw,32.1881
fbc_engine,setup_slack_ns,0.05066
fbc_engine,synth_cells,29585
fbc_engine,timed_endpoints,35960
fbc_engine,wire_length_um,251309
fbc_top,bench_in_pixels_per_kcycle,8000
fbc_top,bench_out_bytes_per_kcycle,16000
fbc_top,bench_steady_end_ns,1714
fbc_top,bench_steady_start_ns,690
fbc_top,cell_area_um2,1701.98
fbc_top,core_area_um2,67372.4
fbc_top,die_area_um2,68501.7
fbc_top,excepted_endpoints,1630
fbc_top,exceptions,14
fbc_top,hold_slack_ns,0.005257
fbc_top,max_delays_ns,11
fbc_top,period_ns,1
fbc_top,power_mw,143.114
fbc_top,setup_slack_ns,0.110613
fbc_top,synth_cells,5307
fbc_top,timed_endpoints,12158
fbc_top,wire_length_um,201072
fbc_top_idle_irq,bench_in_pixels_per_kcycle,8000
fbc_top_idle_irq,bench_out_bytes_per_kcycle,16000
fbc_top_idle_irq,bench_steady_end_ns,1716
fbc_top_idle_irq,bench_steady_start_ns,692
fbc_top_idle_irq,cell_area_um2,1715.77
fbc_top_idle_irq,core_area_um2,67372.4
fbc_top_idle_irq,die_area_um2,68501.7
fbc_top_idle_irq,excepted_endpoints,1616
fbc_top_idle_irq,exceptions,14
fbc_top_idle_irq,hold_slack_ns,0.005755
fbc_top_idle_irq,max_delays_ns,11
fbc_top_idle_irq,period_ns,1
fbc_top_idle_irq,power_mw,143.346
fbc_top_idle_irq,setup_slack_ns,0.114998
fbc_top_idle_irq,synth_cells,5201
fbc_top_idle_irq,timed_endpoints,12084
fbc_top_idle_irq,wire_length_um,207660
