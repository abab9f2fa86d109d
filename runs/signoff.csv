name,figure,value
kinneret_chip,bench_bus_load_pct,76
kinneret_chip,bench_channels,48
kinneret_chip,bench_overruns,0
kinneret_chip,bench_sustained_msps,785.71
kinneret_chip,cell_area_um2,1.25114e+06
kinneret_chip,core_area_um2,3.22414e+06
kinneret_chip,die_area_um2,6.28059e+06
kinneret_chip,excepted_endpoints,696
kinneret_chip,exceptions,23
kinneret_chip,hold_slack_ns,0.051941
kinneret_chip,max_delays_ns,8.51
kinneret_chip,multicycles,3
kinneret_chip,period_ns,8.51
kinneret_chip,power_mw,83.5735
kinneret_chip,setup_slack_ns,0.067148
kinneret_chip,synth_cells,113703
kinneret_chip,timed_endpoints,53418
kinneret_chip,wire_length_um,5.3835e+06
