name,figure,value
msc_bank,bench_cycles,3725
msc_bank,bench_hit_gbps,57.61
msc_bank,bench_hit_latency_cycles,8
msc_bank,bench_hit_window_end_ns,3173.67
msc_bank,bench_hit_window_start_ns,951.671
msc_bank,bench_prefetch_useful,5
msc_bank,bench_prefetches,6
msc_bank,bench_seq_hit_gbps,57.61
msc_bank,bench_starved_read_cycles,193
msc_bank,bench_wbuf_waiting_peak,64
msc_bank,cell_area_um2,4115.8
msc_bank,core_area_um2,18356.8
msc_bank,die_area_um2,18989
msc_bank,excepted_endpoints,0
msc_bank,exceptions,4
msc_bank,hold_slack_ns,-0.157306
msc_bank,period_ns,1.111
msc_bank,power_mw,47.7364
msc_bank,setup_slack_ns,-0.389736
msc_bank,synth_cells,19955
msc_bank,timed_endpoints,27640
msc_bank,wire_length_um,394556
msc_sched,bench_cycles,3725
msc_sched,bench_hit_gbps,57.61
msc_sched,bench_hit_latency_cycles,8
msc_sched,bench_hit_window_end_ns,3173.67
msc_sched,bench_hit_window_start_ns,951.671
msc_sched,bench_prefetch_useful,5
msc_sched,bench_prefetches,6
msc_sched,bench_seq_hit_gbps,57.61
msc_sched,bench_starved_read_cycles,193
msc_sched,bench_wbuf_waiting_peak,64
msc_sched,cell_area_um2,8210.57
msc_sched,core_area_um2,18089.1
msc_sched,die_area_um2,18757.5
msc_sched,excepted_endpoints,0
msc_sched,exceptions,4
msc_sched,hold_slack_ns,-0.008589
msc_sched,period_ns,1.111
msc_sched,power_mw,65.3449
msc_sched,setup_slack_ns,-0.005671
msc_sched,synth_cells,43957
msc_sched,timed_endpoints,44970
msc_sched,wire_length_um,522522
