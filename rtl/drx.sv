module drx #(
  parameter int CORRELATORS = 8
) (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic       ant0_clk,
  input  logic [7:0] ant0_data,
  input  logic       ant0_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       ant0_scan_in,
  output logic       ant0_scan_out,

  input  logic       ant1_clk,
  input  logic [7:0] ant1_data,
  input  logic       ant1_rst_n,
  input  logic       ant1_scan_in,
  output logic       ant1_scan_out,

  input  logic       ant2_clk,
  input  logic [7:0] ant2_data,
  input  logic       ant2_rst_n,
  input  logic       ant2_scan_in,
  output logic       ant2_scan_out,

  input  logic       ant3_clk,
  input  logic [7:0] ant3_data,
  input  logic       ant3_rst_n,
  input  logic       ant3_scan_in,
  output logic       ant3_scan_out,

  output logic [7:0] mac_rx_data,
  output logic       mac_rx_valid,
  output logic       mac_rx_first,
  output logic       mac_rx_last,

  input  logic [7:0] mac_cfg_data,
  input  logic       mac_cfg_valid,
  output logic       mac_cfg_ready,

  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] core_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] core_scan_out
);

  // core clock and reset
  logic rst_n;
  logic core_released;
  logic core_gated_clk;
  logic core_gate_enable;

  // configuration and receive control
  logic        rx_enable;
  logic [3:0]  branch_enable;
  logic [3:0]  reader_hold;
  logic [15:0] search_threshold;
  logic [3:0]  proportional_shift;
  logic [3:0]  integral_shift;
  logic [3:0]  trim_shift;
  logic        rx_on;
  logic        restart;
  logic        abort;
  logic        status_valid;
  logic [6:0]  status_address;
  logic [15:0] status_data;
  logic        status_accept;

  // lanes and rings
  logic [3:0]        lane_clk;
  logic [3:0]        wr_en01;
  logic [3:0]        wr_en23;
  logic [3:0][7:0]   wr_addr;
  logic [3:0][31:0]  wr_data;
  logic [3:0][8:0]   wr_ptr_gray;
  logic [3:0]        lane_in_reset;
  logic [3:0]        lane_overrun_flag;
  logic [3:0][8:0]   rd_ptr_gray;
  logic [3:0]        caught_up;
  logic [3:0]        rd_en;
  logic [3:0][7:0]   rd_addr;
  logic [3:0][8:0]   rd_ptr;
  logic [3:0][63:0]  rd_data;
  logic [3:0][8:0]   wr_ptr;
  logic [3:0]        lane_reset;
  logic [3:0]        overrun;

  // branch group
  logic              chip_strobe;
  logic              gain_strobe;
  logic              tracking;
  logic              align_load;
  logic [3:0]        align_member;
  logic [3:0][8:0]   align_chip;
  logic [3:0][6:0]   align_deskew;
  logic [3:0]        ready;
  logic [3:0]        aligned;
  logic [3:0][8:0]   write_pointer;
  logic [3:0][1:0]   ontime_phase;
  logic [3:0]        search_clear;
  logic [3:0]        look_valid;
  logic [3:0]        look_first;
  logic [3:0]        look_last;
  logic [3:0]        look_latch;
  logic [3:0][63:0]  look_data;
  logic [3:0][8:0]   look_chip;
  logic [3:0]        phase_early;
  logic [3:0]        phase_late;
  logic [3:0]        sample_valid;
  logic [3:0][15:0]  sample_on;
  logic [3:0][15:0]  sample_early;
  logic [3:0][15:0]  sample_late;
  logic [3:0][15:0]  branch_status;
  logic [3:0]        finished;
  logic [3:0][8:0]   end_chip;
  logic [3:0][15:0]  decisions;
  logic [3:0][4:0]   decision_count;
  logic [3:0][23:0]  freq_estimate;
  logic [3:0][11:0]  gain_i;
  logic [3:0][11:0]  gain_q;
  logic [3:0]        gain_valid;
  logic [3:0][13:0]  weighted_i;
  logic [3:0][13:0]  weighted_q;
  logic [3:0][15:0]  branch_freq;
  logic              chip_valid;
  logic [15:0]       chip_i;
  logic [15:0]       chip_q;
  logic              barker_end;
  logic              locked;
  logic [3:0]        branches_combined;

  // decision group
  logic                          corr_valid;
  logic [19:0]                   corr_phase;
  logic [15:0]                   corr_freq;
  logic                          decision_valid;
  logic                          decision_barker;
  logic [1:0]                    decision_quadrant;
  logic [5:0]                    decision_codeword;
  logic                          barker_dqpsk;
  logic                          cck_active;
  logic                          cck_eleven;
  logic [2:0]                    cck_chip_index;
  logic                          cck_last_chip;
  logic                          packet_done;
  logic                          barker_last_chip;
  logic                          symbol_valid;
  logic [19:0]                   symbol_i;
  logic [19:0]                   symbol_q;
  logic [1:0]                    symbol_quadrant;
  logic                          bits_valid;
  logic [1:0]                    bits;
  logic [CORRELATORS-1:0]        result_valid;
  // only correlator 0 frames the search, it holds the most codewords
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CORRELATORS-1:0]        result_first;
  logic [CORRELATORS-1:0]        result_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CORRELATORS-1:0][5:0]   result_codeword;
  logic [CORRELATORS-1:0][18:0]  result_i;
  logic [CORRELATORS-1:0][18:0]  result_q;
  logic [CORRELATORS-1:0][18:0]  result_delayed_i;
  logic [CORRELATORS-1:0][18:0]  result_delayed_q;
  logic                          winner_valid;
  logic [5:0]                    winner_codeword;
  logic [18:0]                   winner_i;
  logic [18:0]                   winner_q;
  logic                          frame_valid;
  logic [7:0]                    frame_data;
  logic                          frame_first;
  logic                          frame_last;
  logic                          frame_active;
  logic                          frame_done;
  logic [7:0]                    frame_trailer;
  logic [7:0]                    loop_latency_frame;
  logic [7:0]                    loop_latency_last;

  // scan chains are stitched after synthesis
  assign core_scan_out = 8'h00;
  assign ant0_scan_out = 1'b0;
  assign ant1_scan_out = 1'b0;
  assign ant2_scan_out = 1'b0;
  assign ant3_scan_out = 1'b0;

  // core root, ungated side
  drx_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n),
    .released(core_released)
  );

  drx_clock_gate u_clock_gate (
    .clk(core_clk),
    .enable(core_gate_enable),
    .test_enable(test_mode),
    .gated_clk(core_gated_clk)
  );

  drx_config u_config (
    .clk(core_clk),
    .rst_n(rst_n),
    .released(core_released),
    .mac_cfg_data(mac_cfg_data),
    .mac_cfg_valid(mac_cfg_valid),
    .mac_cfg_ready(mac_cfg_ready),
    .rx_enable(rx_enable),
    .branch_enable(branch_enable),
    .reader_hold(reader_hold),
    .search_threshold(search_threshold),
    .proportional_shift(proportional_shift),
    .integral_shift(integral_shift),
    .trim_shift(trim_shift),
    .rx_on(rx_on),
    .frame_active(frame_active),
    .lane_reset(lane_reset),
    .overrun(overrun),
    .branches_combined(branches_combined),
    .loop_latency_frame(loop_latency_frame),
    .loop_latency_last(loop_latency_last),
    .frame_trailer(frame_trailer),
    .frame_valid(frame_valid),
    .frame_last(frame_last),
    .branch_status_0(branch_status[0]),
    .branch_status_1(branch_status[1]),
    .branch_status_2(branch_status[2]),
    .branch_status_3(branch_status[3]),
    .branch_freq_0(branch_freq[0]),
    .branch_freq_1(branch_freq[1]),
    .branch_freq_2(branch_freq[2]),
    .branch_freq_3(branch_freq[3]),
    .status_valid(status_valid),
    .status_address(status_address),
    .status_data(status_data),
    .status_accept(status_accept)
  );

  drx_rx_control u_rx_control (
    .clk(core_clk),
    .rst_n(rst_n),
    .rx_enable(rx_enable),
    .frame_active(frame_active),
    .frame_done(frame_done),
    .branches_combined(branches_combined),
    .locked(locked),
    .core_gate_enable(core_gate_enable),
    .rx_on(rx_on),
    .restart(restart),
    .abort(abort)
  );

  drx_mac_out u_mac_out (
    .clk(core_clk),
    .rst_n(rst_n),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .status_valid(status_valid),
    .status_address(status_address),
    .status_data(status_data),
    .status_accept(status_accept),
    .mac_rx_data(mac_rx_data),
    .mac_rx_valid(mac_rx_valid),
    .mac_rx_first(mac_rx_first),
    .mac_rx_last(mac_rx_last)
  );

  // lanes
  drx_lane u_lane0 (
    .ant_clk(ant0_clk),
    .ant_rst_n(ant0_rst_n),
    .ant_data(ant0_data),
    .test_mode(test_mode),
    .rx_enable(rx_on),
    .caught_up(caught_up[0]),
    .rd_ptr_gray(rd_ptr_gray[0]),
    .lane_clk(lane_clk[0]),
    .wr_en01(wr_en01[0]),
    .wr_en23(wr_en23[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .wr_ptr_gray(wr_ptr_gray[0]),
    .lane_in_reset(lane_in_reset[0]),
    .overrun(lane_overrun_flag[0])
  );

  drx_lane u_lane1 (
    .ant_clk(ant1_clk),
    .ant_rst_n(ant1_rst_n),
    .ant_data(ant1_data),
    .test_mode(test_mode),
    .rx_enable(rx_on),
    .caught_up(caught_up[1]),
    .rd_ptr_gray(rd_ptr_gray[1]),
    .lane_clk(lane_clk[1]),
    .wr_en01(wr_en01[1]),
    .wr_en23(wr_en23[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .wr_ptr_gray(wr_ptr_gray[1]),
    .lane_in_reset(lane_in_reset[1]),
    .overrun(lane_overrun_flag[1])
  );

  drx_lane u_lane2 (
    .ant_clk(ant2_clk),
    .ant_rst_n(ant2_rst_n),
    .ant_data(ant2_data),
    .test_mode(test_mode),
    .rx_enable(rx_on),
    .caught_up(caught_up[2]),
    .rd_ptr_gray(rd_ptr_gray[2]),
    .lane_clk(lane_clk[2]),
    .wr_en01(wr_en01[2]),
    .wr_en23(wr_en23[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .wr_ptr_gray(wr_ptr_gray[2]),
    .lane_in_reset(lane_in_reset[2]),
    .overrun(lane_overrun_flag[2])
  );

  drx_lane u_lane3 (
    .ant_clk(ant3_clk),
    .ant_rst_n(ant3_rst_n),
    .ant_data(ant3_data),
    .test_mode(test_mode),
    .rx_enable(rx_on),
    .caught_up(caught_up[3]),
    .rd_ptr_gray(rd_ptr_gray[3]),
    .lane_clk(lane_clk[3]),
    .wr_en01(wr_en01[3]),
    .wr_en23(wr_en23[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .wr_ptr_gray(wr_ptr_gray[3]),
    .lane_in_reset(lane_in_reset[3]),
    .overrun(lane_overrun_flag[3])
  );

  // rings
  drx_ring u_ring0 (
    .lane_clk(lane_clk[0]),
    .wr_en01(wr_en01[0]),
    .wr_en23(wr_en23[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .wr_ptr_gray(wr_ptr_gray[0]),
    .lane_in_reset(lane_in_reset[0]),
    .overrun(lane_overrun_flag[0]),
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr[0]),
    .rd_ptr(rd_ptr[0]),
    .rd_data(rd_data[0]),
    .wr_ptr(wr_ptr[0]),
    .lane_reset(lane_reset[0]),
    .lane_overrun(overrun[0]),
    .rd_ptr_gray(rd_ptr_gray[0]),
    .caught_up(caught_up[0])
  );

  drx_ring u_ring1 (
    .lane_clk(lane_clk[1]),
    .wr_en01(wr_en01[1]),
    .wr_en23(wr_en23[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .wr_ptr_gray(wr_ptr_gray[1]),
    .lane_in_reset(lane_in_reset[1]),
    .overrun(lane_overrun_flag[1]),
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr[1]),
    .rd_ptr(rd_ptr[1]),
    .rd_data(rd_data[1]),
    .wr_ptr(wr_ptr[1]),
    .lane_reset(lane_reset[1]),
    .lane_overrun(overrun[1]),
    .rd_ptr_gray(rd_ptr_gray[1]),
    .caught_up(caught_up[1])
  );

  drx_ring u_ring2 (
    .lane_clk(lane_clk[2]),
    .wr_en01(wr_en01[2]),
    .wr_en23(wr_en23[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .wr_ptr_gray(wr_ptr_gray[2]),
    .lane_in_reset(lane_in_reset[2]),
    .overrun(lane_overrun_flag[2]),
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr[2]),
    .rd_ptr(rd_ptr[2]),
    .rd_data(rd_data[2]),
    .wr_ptr(wr_ptr[2]),
    .lane_reset(lane_reset[2]),
    .lane_overrun(overrun[2]),
    .rd_ptr_gray(rd_ptr_gray[2]),
    .caught_up(caught_up[2])
  );

  drx_ring u_ring3 (
    .lane_clk(lane_clk[3]),
    .wr_en01(wr_en01[3]),
    .wr_en23(wr_en23[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .wr_ptr_gray(wr_ptr_gray[3]),
    .lane_in_reset(lane_in_reset[3]),
    .overrun(lane_overrun_flag[3]),
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr[3]),
    .rd_ptr(rd_ptr[3]),
    .rd_data(rd_data[3]),
    .wr_ptr(wr_ptr[3]),
    .lane_reset(lane_reset[3]),
    .lane_overrun(overrun[3]),
    .rd_ptr_gray(rd_ptr_gray[3]),
    .caught_up(caught_up[3])
  );

  // branches
  for (genvar b = 0; b < 4; b++) begin : g_branch
    drx_branch_reader u_reader (
      .clk(core_gated_clk),
      .rst_n(rst_n),
      .restart(restart),
      .branch_enable(branch_enable[b]),
      .reader_hold(reader_hold[b]),
      .rd_en(rd_en[b]),
      .rd_addr(rd_addr[b]),
      .rd_ptr(rd_ptr[b]),
      .rd_data(rd_data[b]),
      .wr_ptr(wr_ptr[b]),
      .lane_reset(lane_reset[b]),
      .chip_strobe(chip_strobe),
      .gain_strobe(gain_strobe),
      .tracking(tracking),
      .align_load(align_load),
      .align_member(align_member[b]),
      .align_chip(align_chip[b]),
      .align_deskew(align_deskew[b]),
      .ready(ready[b]),
      .aligned(aligned[b]),
      .write_pointer(write_pointer[b]),
      .ontime_phase(ontime_phase[b]),
      .search_clear(search_clear[b]),
      .look_valid(look_valid[b]),
      .look_first(look_first[b]),
      .look_last(look_last[b]),
      .look_latch(look_latch[b]),
      .look_data(look_data[b]),
      .look_chip(look_chip[b]),
      .phase_early(phase_early[b]),
      .phase_late(phase_late[b]),
      .sample_valid(sample_valid[b]),
      .sample_on(sample_on[b]),
      .sample_early(sample_early[b]),
      .sample_late(sample_late[b]),
      .branch_status(branch_status[b])
    );

    drx_barker_mf u_barker_mf (
      .clk(core_gated_clk),
      .rst_n(rst_n),
      .search_clear(search_clear[b]),
      .aligned(aligned[b]),
      .search_threshold(search_threshold),
      .look_valid(look_valid[b]),
      .look_first(look_first[b]),
      .look_last(look_last[b]),
      .look_latch(look_latch[b]),
      .look_data(look_data[b]),
      .look_chip(look_chip[b]),
      .finished(finished[b]),
      .end_chip(end_chip[b]),
      .decisions(decisions[b]),
      .decision_count(decision_count[b]),
      .ontime_phase(ontime_phase[b]),
      .freq_estimate(freq_estimate[b]),
      .gain_i(gain_i[b]),
      .gain_q(gain_q[b]),
      .gain_valid(gain_valid[b])
    );

    drx_early_late u_early_late (
      .clk(core_gated_clk),
      .rst_n(rst_n),
      .search_clear(search_clear[b]),
      .tracking(tracking && aligned[b]),
      .sample_valid(sample_valid[b]),
      .sample_on(sample_on[b]),
      .sample_early(sample_early[b]),
      .sample_late(sample_late[b]),
      .phase_early(phase_early[b]),
      .phase_late(phase_late[b])
    );

    drx_rotator u_rotator (
      .clk(core_gated_clk),
      .rst_n(rst_n),
      .restart(restart),
      .aligned(aligned[b]),
      .combine(branches_combined[b]),
      .freq_load(align_load && align_member[b]),
      .freq_estimate(freq_estimate[b]),
      .gain_i(gain_i[b]),
      .gain_q(gain_q[b]),
      .chip_strobe(chip_strobe),
      .gain_strobe(gain_strobe),
      .sample_valid(sample_valid[b]),
      .sample_on(sample_on[b]),
      .corr_valid(corr_valid),
      .corr_phase(corr_phase),
      .corr_freq(corr_freq),
      .chip_valid(chip_valid),
      .barker_end(barker_end),
      .cck_last_chip(cck_last_chip),
      .decision_valid(decision_valid),
      .decision_barker(decision_barker),
      .decision_quadrant(decision_quadrant),
      .decision_codeword(decision_codeword),
      .trim_shift(trim_shift),
      .weighted_i(weighted_i[b]),
      .weighted_q(weighted_q[b]),
      .branch_freq(branch_freq[b])
    );
  end

  drx_combiner u_combiner (
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .restart(restart),
    .branch_enable(branch_enable),
    .reader_hold(reader_hold),
    .lane_reset(lane_reset),
    .finished(finished),
    .end_chip(end_chip),
    .decisions(decisions),
    .decision_count(decision_count),
    .write_pointer(write_pointer),
    .ready(ready),
    .gain_valid(gain_valid),
    .weighted_i(weighted_i),
    .weighted_q(weighted_q),
    .chip_strobe(chip_strobe),
    .gain_strobe(gain_strobe),
    .tracking(tracking),
    .align_load(align_load),
    .align_member(align_member),
    .align_chip(align_chip),
    .align_deskew(align_deskew),
    .chip_valid(chip_valid),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .barker_end(barker_end),
    .locked(locked),
    .branches_combined(branches_combined)
  );

  // decisions
  drx_barker_despreader u_barker_despreader (
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .restart(restart),
    .chip_valid(chip_valid),
    .chip_i(chip_i),
    .chip_q(chip_q),
    .barker_end(barker_end),
    .locked(locked),
    .cck_active(cck_active),
    .barker_dqpsk(barker_dqpsk),
    .barker_last_chip(barker_last_chip),
    .symbol_valid(symbol_valid),
    .symbol_i(symbol_i),
    .symbol_q(symbol_q),
    .symbol_quadrant(symbol_quadrant),
    .bits_valid(bits_valid),
    .bits(bits)
  );

  // codewords are dealt out as evenly as CORRELATORS allows
  for (genvar j = 0; j < CORRELATORS; j++) begin : g_correlator
    localparam int FIRST = (j * 64 + CORRELATORS - 1) / CORRELATORS;
    localparam int NEXT = ((j + 1) * 64 + CORRELATORS - 1) / CORRELATORS;

    drx_cck_correlator #(
      .CODEWORDS_PER_CORRELATOR(NEXT - FIRST),
      .FIRST_CODEWORD(FIRST)
    ) u_cck_correlator (
      .clk(core_gated_clk),
      .rst_n(rst_n),
      .restart(restart),
      .chip_valid(chip_valid),
      .chip_i(chip_i),
      .chip_q(chip_q),
      .cck_active(cck_active),
      .cck_chip_index(cck_chip_index),
      .result_valid(result_valid[j]),
      .result_first(result_first[j]),
      .result_last(result_last[j]),
      .result_codeword(result_codeword[j]),
      .result_i(result_i[j]),
      .result_q(result_q[j]),
      .result_delayed_i(result_delayed_i[j]),
      .result_delayed_q(result_delayed_q[j])
    );
  end

  drx_max_search #(
    .CORRELATORS(CORRELATORS)
  ) u_max_search (
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .restart(restart),
    .cck_eleven(cck_eleven),
    .result_valid(result_valid),
    .result_first(result_first[0]),
    .result_last(result_last[0]),
    .result_codeword(result_codeword),
    .result_i(result_i),
    .result_q(result_q),
    .result_delayed_i(result_delayed_i),
    .result_delayed_q(result_delayed_q),
    .winner_valid(winner_valid),
    .winner_codeword(winner_codeword),
    .winner_i(winner_i),
    .winner_q(winner_q)
  );

  drx_phase_loop u_phase_loop (
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .restart(restart),
    .proportional_shift(proportional_shift),
    .integral_shift(integral_shift),
    .barker_last_chip(barker_last_chip),
    .cck_last_chip(cck_last_chip),
    .barker_valid(symbol_valid),
    .barker_i(symbol_i),
    .barker_q(symbol_q),
    .barker_quadrant(symbol_quadrant),
    .winner_valid(winner_valid),
    .winner_codeword(winner_codeword),
    .winner_i(winner_i),
    .winner_q(winner_q),
    .packet_done(packet_done),
    .corr_valid(corr_valid),
    .corr_phase(corr_phase),
    .corr_freq(corr_freq),
    .decision_valid(decision_valid),
    .decision_barker(decision_barker),
    .decision_quadrant(decision_quadrant),
    .decision_codeword(decision_codeword),
    .loop_latency_frame(loop_latency_frame),
    .loop_latency_last(loop_latency_last)
  );

  drx_plcp u_plcp (
    .clk(core_gated_clk),
    .rst_n(rst_n),
    .restart(restart),
    .abort_frame(abort),
    .locked(locked),
    .chip_valid(chip_valid),
    .barker_end(barker_end),
    .branches_combined(branches_combined),
    .bits_valid(bits_valid),
    .bits(bits),
    .decision_valid(decision_valid),
    .decision_barker(decision_barker),
    .decision_quadrant(decision_quadrant),
    .decision_codeword(decision_codeword),
    .barker_dqpsk(barker_dqpsk),
    .cck_active(cck_active),
    .cck_eleven(cck_eleven),
    .cck_chip_index(cck_chip_index),
    .cck_last_chip(cck_last_chip),
    .frame_valid(frame_valid),
    .frame_data(frame_data),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_active(frame_active),
    .frame_done(frame_done),
    .frame_trailer(frame_trailer),
    .packet_done(packet_done)
  );

endmodule
