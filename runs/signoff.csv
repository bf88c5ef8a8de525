name,figure,value
pattie_ndc,bench_hit_interval_cycles,12
pattie_ndc,bench_hit_latency_cycles,30
pattie_ndc,bench_macs,32
pattie_ndc,bench_miss_interval_cycles,32
pattie_ndc,bench_virus_end_ns,21292.5
pattie_ndc,bench_virus_start_ns,18802.9
pattie_ndc,cell_area_um2,12261.2
pattie_ndc,core_area_um2,51840.4
pattie_ndc,decode_mac_cycles,384
pattie_ndc,die_area_um2,53867.2
pattie_ndc,excepted_endpoints,168
pattie_ndc,exceptions,8
pattie_ndc,hold_slack_ns,0.013414
pattie_ndc,max_delays_ns,0.943
pattie_ndc,period_ns,0.943
pattie_ndc,power_mw,70.7747
pattie_ndc,setup_slack_ns,0.024107
pattie_ndc,synth_cells,71344
pattie_ndc,timed_endpoints,48439
pattie_ndc,wire_length_um,741264
