name,figure,value
hubli_tsd,bench_chroma_lanes,2
hubli_tsd,bench_cycles,43708
hubli_tsd,bench_cycles_per_superblock_16x16,4096
hubli_tsd,bench_cycles_per_superblock_16x32,4093
hubli_tsd,bench_cycles_per_superblock_16x8,4096
hubli_tsd,bench_cycles_per_superblock_32x16,4096
hubli_tsd,bench_cycles_per_superblock_32x32,4099
hubli_tsd,bench_cycles_per_superblock_32x64,4096
hubli_tsd,bench_cycles_per_superblock_64x32,4096
hubli_tsd,bench_cycles_per_superblock_64x64,4001
hubli_tsd,bench_cycles_per_superblock_8x16,4096
hubli_tsd,bench_cycles_per_superblock_8x8,4096
hubli_tsd,bench_frame_start_cycles,13805
hubli_tsd,bench_frame_start_drain_cycles,6772
hubli_tsd,bench_frame_start_rebuild_cycles,7033
hubli_tsd,bench_frame_start_superblock_cycles,13025
hubli_tsd,bench_luma_lanes,2
hubli_tsd,bench_small_cycles_per_superblock,3914
hubli_tsd,bench_steady_cycles,24481
hubli_tsd,bench_steady_end_ns,43582
hubli_tsd,bench_steady_start_ns,19101
hubli_tsd,bench_steady_superblocks,6
hubli_tsd,cell_area_um2,29848.8
hubli_tsd,core_area_um2,87209.5
hubli_tsd,cycles_per_superblock,4080.17
hubli_tsd,die_area_um2,90417.1
hubli_tsd,excepted_endpoints,15184
hubli_tsd,exceptions,13
hubli_tsd,hold_slack_ns,0.008678
hubli_tsd,lane_bound_ratio,0.996134
hubli_tsd,max_delays_ns,11
hubli_tsd,period_ns,1
hubli_tsd,power_mw,147.897
hubli_tsd,setup_slack_ns,0.029613
hubli_tsd,synth_cells,149627
hubli_tsd,timed_endpoints,314307
hubli_tsd,wire_length_um,1.83948e+06
