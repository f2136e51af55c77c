name,figure,value
mstb,bench_chain_broken,3
mstb,bench_chain_other_broken,0
mstb,bench_chain_other_overflow,0
mstb,bench_chain_overflow,3
mstb,bench_chain_restart,3
mstb,bench_chunk_starts_chunk_ends,0
mstb,bench_chunk_starts_two_ls_words,384
mstb,bench_control_full_ctrl_overflow,1
mstb,bench_control_full_ctrl_overflow_end,1
mstb,bench_cycles,6104
mstb,bench_descrambler_lane0_sr_position,0
mstb,bench_descrambler_lane0_wrong_bytes,0
mstb,bench_descrambler_lane0_zero_bytes,699
mstb,bench_descrambler_lane1_sr_position,1
mstb,bench_descrambler_lane1_wrong_bytes,0
mstb,bench_descrambler_lane1_zero_bytes,699
mstb,bench_descrambler_lane2_sr_position,2
mstb,bench_descrambler_lane2_wrong_bytes,0
mstb,bench_descrambler_lane2_zero_bytes,699
mstb,bench_descrambler_lane3_sr_position,3
mstb,bench_descrambler_lane3_wrong_bytes,0
mstb,bench_descrambler_lane3_zero_bytes,699
mstb,bench_lane_symbols_per_clock,16
mstb,bench_other_broken,0
mstb,bench_other_bytes,9896
mstb,bench_other_ctrl_overflow,0
mstb,bench_other_overflow,0
mstb,bench_other_underflow,0
mstb,bench_pacing_burst_stream0_lines,32
mstb,bench_pacing_burst_stream0_underflow,0
mstb,bench_pacing_burst_stream1_lines,32
mstb,bench_pacing_burst_stream1_underflow,0
mstb,bench_pacing_full_lines,75
mstb,bench_pacing_full_overflow,0
mstb,bench_pacing_full_underflow,0
mstb,bench_pacing_slow_data_slots,200
mstb,bench_pacing_slow_mtps,271
mstb,bench_pacing_start_resumes,5
mstb,bench_pacing_start_underflow,0
mstb,bench_pacing_stream0_held_mtps,15
mstb,bench_pacing_stream1_held_mtps,9
mstb,bench_port_symbols_per_cycle,16
mstb,bench_read_only_copy_hits,2
mstb,bench_read_only_copy_offset,5
mstb,bench_restart_count_round0,1
mstb,bench_restart_count_round1,1
mstb,bench_short_broken,3
mstb,bench_short_bursts,3
mstb,bench_short_clean_bytes,15976
mstb,bench_short_line_bytes,4
mstb,bench_short_overflow,3
mstb,bench_short_restart,3
mstb,bench_short_resumes,3
mstb,bench_short_status_broken_reads,9
mstb,bench_skew_align_loss,0
mstb,bench_skew_down_spread_pct,0.5
mstb,bench_skew_eb_peak_lane0,4
mstb,bench_skew_eb_peak_lane1,4
mstb,bench_skew_eb_peak_lane2,2
mstb,bench_skew_eb_peak_lane3,3
mstb,bench_skew_lane0_phase_ns,0
mstb,bench_skew_lane1_phase_ns,4.45
mstb,bench_skew_lane2_phase_ns,8.16
mstb,bench_skew_lane3_phase_ns,6.67
mstb,bench_skew_lane_skew_symbols,8
mstb,bench_skew_level_reads,219
mstb,bench_skew_min_level_words,0
mstb,bench_skew_stream0_overflow,0
mstb,bench_skew_stream0_underflow,0
mstb,bench_skew_stream1_overflow,0
mstb,bench_skew_stream1_underflow,0
mstb,bench_workload_end_ns,68399
mstb,bench_workload_start_ns,32033
mstb,cell_area_um2,830416
mstb,core_area_um2,4.35538e+06
mstb,die_area_um2,4.44466e+06
mstb,excepted_endpoints,1179
mstb,exceptions,24
mstb,hold_slack_ns,0.130017
mstb,max_delays_ns,6
mstb,period_ns,12.121
mstb,power_mw,170.248
mstb,setup_slack_ns,2.97628
mstb,synth_cells,43392
mstb,timed_endpoints,66427
mstb,wire_length_um,5.01282e+06
mstb_ro_error,bench_chain_broken,3
mstb_ro_error,bench_chain_other_broken,0
mstb_ro_error,bench_chain_other_overflow,0
mstb_ro_error,bench_chain_overflow,3
mstb_ro_error,bench_chain_restart,3
mstb_ro_error,bench_cycles,5883
mstb_ro_error,bench_lane_symbols_per_clock,16
mstb_ro_error,bench_other_broken,0
mstb_ro_error,bench_other_bytes,11808
mstb_ro_error,bench_other_ctrl_overflow,0
mstb_ro_error,bench_other_overflow,0
mstb_ro_error,bench_other_underflow,0
mstb_ro_error,bench_port_symbols_per_cycle,16
mstb_ro_error,bench_read_only_copy_hits,2
mstb_ro_error,bench_read_only_copy_offset,5
mstb_ro_error,bench_short_broken,3
mstb_ro_error,bench_short_bursts,3
mstb_ro_error,bench_short_clean_bytes,15624
mstb_ro_error,bench_short_line_bytes,4
mstb_ro_error,bench_short_overflow,3
mstb_ro_error,bench_short_restart,3
mstb_ro_error,bench_short_resumes,3
mstb_ro_error,bench_short_status_broken_reads,9
mstb_ro_error,bench_skew_align_loss,0
mstb_ro_error,bench_skew_down_spread_pct,0.5
mstb_ro_error,bench_skew_eb_peak_lane0,4
mstb_ro_error,bench_skew_eb_peak_lane1,4
mstb_ro_error,bench_skew_eb_peak_lane2,2
mstb_ro_error,bench_skew_eb_peak_lane3,3
mstb_ro_error,bench_skew_lane0_phase_ns,0
mstb_ro_error,bench_skew_lane1_phase_ns,4.45
mstb_ro_error,bench_skew_lane2_phase_ns,8.16
mstb_ro_error,bench_skew_lane3_phase_ns,6.67
mstb_ro_error,bench_skew_lane_skew_symbols,8
mstb_ro_error,bench_skew_level_reads,85
mstb_ro_error,bench_skew_min_level_words,62
mstb_ro_error,bench_skew_stream0_overflow,0
mstb_ro_error,bench_skew_stream0_underflow,0
mstb_ro_error,bench_skew_stream1_overflow,0
mstb_ro_error,bench_skew_stream1_underflow,0
mstb_ro_error,bench_workload_end_ns,65163
mstb_ro_error,bench_workload_start_ns,28797
mstb_ro_error,cell_area_um2,768951
mstb_ro_error,core_area_um2,4.35538e+06
mstb_ro_error,die_area_um2,4.44466e+06
mstb_ro_error,excepted_endpoints,1181
mstb_ro_error,exceptions,24
mstb_ro_error,hold_slack_ns,0.104844
mstb_ro_error,max_delays_ns,6
mstb_ro_error,period_ns,12.121
mstb_ro_error,power_mw,169.145
mstb_ro_error,setup_slack_ns,2.7256
mstb_ro_error,synth_cells,43150
mstb_ro_error,timed_endpoints,66432
mstb_ro_error,wire_length_um,5.02086e+06
