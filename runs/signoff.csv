name,figure,value
hubli_tsd,bench_chroma_lanes,2
hubli_tsd,bench_cycles,43628
hubli_tsd,bench_cycles_per_superblock_16x16,4096
hubli_tsd,bench_cycles_per_superblock_16x32,4093
hubli_tsd,bench_cycles_per_superblock_16x8,4096
hubli_tsd,bench_cycles_per_superblock_32x16,4096
hubli_tsd,bench_cycles_per_superblock_32x32,4099
hubli_tsd,bench_cycles_per_superblock_32x64,4096
hubli_tsd,bench_cycles_per_superblock_64x32,4094
hubli_tsd,bench_cycles_per_superblock_64x64,4047
hubli_tsd,bench_cycles_per_superblock_8x16,4096
hubli_tsd,bench_cycles_per_superblock_8x8,4096
hubli_tsd,bench_luma_lanes,2
hubli_tsd,bench_small_cycles_per_superblock,3619
hubli_tsd,bench_steady_cycles,24525
hubli_tsd,bench_steady_end_ns,43493
hubli_tsd,bench_steady_start_ns,18968
hubli_tsd,bench_steady_superblocks,6
hubli_tsd,cell_area_um2,27499.5
hubli_tsd,core_area_um2,87209.5
hubli_tsd,cycles_per_superblock,4087.5
hubli_tsd,die_area_um2,90417.1
hubli_tsd,excepted_endpoints,13130
hubli_tsd,exceptions,14
hubli_tsd,hold_slack_ns,0.0008
hubli_tsd,lane_bound_ratio,0.997925
hubli_tsd,max_delays_ns,11
hubli_tsd,period_ns,1
hubli_tsd,power_mw,140.165
hubli_tsd,setup_slack_ns,0.008622
hubli_tsd,synth_cells,138668
hubli_tsd,timed_endpoints,243350
hubli_tsd,wire_length_um,1.55652e+06
