`timescale 1ns / 1ps

module drx_receiver_tb;

  localparam int LANES = 4;
  localparam int LANE_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam int PARAM_DEPTH = 512;
  localparam int MAX_FRAMES = 200;
  localparam int MAX_PARTS = 2;
  localparam int PRINT_LIMIT = 200;

  localparam real INPUT_DELAY_NS = 1.0;
  localparam real LANE_HOLD_NS = 1.0;
  localparam real LANE_VALID_NS = 5.0;
  localparam int LANE_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam real SETTLE_NS = 1000.0;

  localparam int ANSWER_CYCLES = 8;
  // payload bytes are at least 96 cycles apart, and a nested answer may hold one back by 4
  localparam int PAYLOAD_SPACING_CYCLES = 92;
  // an abort has to end the packet well inside one frame byte time (96 cycles)
  localparam int ABORT_CYCLES = 16;
  // trailer after the byte before it, and after a byte that a status packet held back by up to three cycles
  localparam int TRAILER_SPACING_CYCLES = 8;
  localparam int TRAILER_SPACING_HELD_CYCLES = 5;
  localparam int READY_TIMEOUT_CYCLES = 4096;
  localparam int LOOP_LATENCY_LIMIT = 20;
  localparam int BARKER_LOOP_LATENCY = 7;
  // in quarter chips, and in FREQ steps of 168 Hz (5 kHz)
  localparam int DESKEW_TOLERANCE = 10;
  localparam int FREQ_TOLERANCE = 30;
  localparam real RX_LATENCY_LIMIT_NS = 2000.0;

  localparam logic [6:0] REGISTER_ID = 7'h00;
  localparam logic [6:0] REGISTER_CONTROL = 7'h01;
  localparam logic [6:0] REGISTER_STATUS = 7'h02;
  localparam logic [6:0] REGISTER_LOOP_LATENCY = 7'h03;
  localparam logic [6:0] REGISTER_FRAME_RESULT = 7'h04;
  localparam logic [6:0] REGISTER_SEARCH_THRESHOLD = 7'h05;
  localparam logic [6:0] REGISTER_LOOP_GAIN = 7'h06;
  localparam logic [15:0] ID_VALUE = 16'hD8B4;
  localparam logic [15:0] CONTROL_RESET = 16'h00F0;
  localparam logic [15:0] CONTROL_FIELDS = 16'h0FF1;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0040;
  localparam logic [15:0] LOOP_GAIN_RESET = 16'h0764;
  localparam logic [15:0] LOOP_GAIN_FIELDS = 16'h0FFF;
  localparam logic [15:0] RECEIVE_ON = 16'h00F1;
  localparam logic [15:0] RECEIVE_OFF = 16'h00F0;

  localparam int READ_VALUE = 0;
  localparam int READ_LATENCY = 1;
  localparam int READ_BRANCH = 2;
  localparam int READ_FREQ = 3;
  localparam logic [31:0] BRANCH_MARK = 32'h4252_4E43;

  localparam int FRAME_PENDING = 0;
  localparam int FRAME_RECEIVED = 1;
  localparam int FRAME_ABORTED = 2;
  localparam int FRAME_LOST = 3;
  localparam int FRAME_SKIPPED = 4;
  localparam int FRAME_BROKEN = 5;

  typedef struct {
    logic [6:0] address;
    logic [15:0] value;
    logic [15:0] mask;
    int kind;
    bit after_frame;
    bit after_complete_frame;
    bit nested;
    longint accept_cycle;
    longint frame_bytes_at_accept;
    int frame;
  } read_t;

  // ports, with the levels that hold before the first process runs
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ant_clk [LANES] = '{default: 1'b0};
  logic ant_rst_n [LANES] = '{default: 1'b0};
  logic [7:0] ant_data [LANES];
  logic ant_scan_in [LANES];
  wire ant_scan_out [LANES];
  wire [7:0] mac_rx_data;
  wire mac_rx_valid;
  wire mac_rx_first;
  wire mac_rx_last;
  logic [7:0] mac_cfg_data;
  logic mac_cfg_valid = 1'b0;
  wire mac_cfg_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] core_scan_in;
  wire [7:0] core_scan_out;

  drx dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ant0_clk(ant_clk[0]),
    .ant0_data(ant_data[0]),
    .ant0_rst_n(ant_rst_n[0]),
    .ant0_scan_in(ant_scan_in[0]),
    .ant0_scan_out(ant_scan_out[0]),
    .ant1_clk(ant_clk[1]),
    .ant1_data(ant_data[1]),
    .ant1_rst_n(ant_rst_n[1]),
    .ant1_scan_in(ant_scan_in[1]),
    .ant1_scan_out(ant_scan_out[1]),
    .ant2_clk(ant_clk[2]),
    .ant2_data(ant_data[2]),
    .ant2_rst_n(ant_rst_n[2]),
    .ant2_scan_in(ant_scan_in[2]),
    .ant2_scan_out(ant_scan_out[2]),
    .ant3_clk(ant_clk[3]),
    .ant3_data(ant_data[3]),
    .ant3_rst_n(ant_rst_n[3]),
    .ant3_scan_in(ant_scan_in[3]),
    .ant3_scan_out(ant_scan_out[3]),
    .mac_rx_data(mac_rx_data),
    .mac_rx_valid(mac_rx_valid),
    .mac_rx_first(mac_rx_first),
    .mac_rx_last(mac_rx_last),
    .mac_cfg_data(mac_cfg_data),
    .mac_cfg_valid(mac_cfg_valid),
    .mac_cfg_ready(mac_cfg_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .core_scan_in(core_scan_in),
    .core_scan_out(core_scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string case_path;
  string appended_name;
  string part_path [MAX_PARTS];
  int part_count;
  int part_first_sample [MAX_PARTS][LANES];
  int part_samples [MAX_PARTS][LANES];
  real period_ns;
  real core_half_ns;
  bit case_ready = 0;
  int lanes_loaded = 0;
  real end_ns;
  real run_end_ns;
  int frames_required;

  // case data
  logic [31:0] params [PARAM_DEPTH];
  logic [11:0] expect_mem [EXPECT_DEPTH];
  int expect_lines;
  int frame_count;
  int lane_samples [LANES];
  int lane_ppb [LANES];
  real lane_period_ns [LANES];
  real lane_high_ns [LANES];
  real lane_start_ns [LANES];
  real lane_stop_ns [LANES];
  real lane_phase_ns [LANES];

  int frame_offset [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_rate [MAX_FRAMES];
  int frame_antenna [MAX_FRAMES];
  int frame_sample [MAX_FRAMES];
  real frame_start_ns [MAX_FRAMES];
  real frame_end_ns [MAX_FRAMES];
  int frame_state [MAX_FRAMES];
  logic [3:0] frame_drop [MAX_FRAMES];
  logic [31:0] frame_branch [MAX_FRAMES][LANES];
  bit branch_known;
  longint frame_first_payload_cycle [MAX_FRAMES];
  longint frame_last_payload_cycle [MAX_FRAMES];
  real frame_last_payload_ns [MAX_FRAMES];

  // failures
  int fail_count = 0;
  bit unknown_reported;

  // core cycle count
  longint cycle = 0;

  // register model
  logic [15:0] model_control;
  logic [15:0] model_threshold;
  logic [15:0] model_loop_gain;
  logic [7:0] model_frames_finished;
  logic [7:0] model_last_trailer;
  bit model_rx_on;
  bit model_fresh;
  bit model_overrun_known;
  logic [3:0] model_overrun;
  real rx_change_ns;
  real lane_change_ns [LANES];
  longint rx_off_cycle;
  int rx_enable_count;
  int core_reset_count;
  longint lane_enabled_cycles [LANES];

  // byte stream monitor
  bit frame_open;
  int frame_index;
  int frame_position;
  int frame_mismatches;
  string frame_first_mismatch;
  string frame_head;
  bit frame_abort_due;
  bit frame_abort_reported;
  longint abort_effect_cycle;
  int bytes_after_abort;
  int next_frame;
  longint frame_bytes_seen;
  longint previous_byte_cycle;
  bit previous_byte_held;
  bit run_has_status;
  bit status_open;
  int status_position;
  logic [7:0] status_bytes [4];
  read_t answer;
  read_t pending [$];
  int answers_completed;
  longint last_answer_end_cycle;
  int trailers_seen;
  int trailers_read;
  event trailer_sent;
  event payload_running;
  bit status_in_frames;
  longint last_payload_cycle;
  bit last_trailer_complete;
  int last_trailer_frame;
  int latency_reads;
  int worst_loop_latency;
  real worst_rx_latency_ns;
  int latency_frames;
  int correlators = 8;

  // configuration link
  bit link_busy;
  int read_frame = -1;
  logic [7:0] idle_pattern;

  function automatic void fail(input string reason);
    fail_count++;
    if (fail_count <= PRINT_LIMIT)
      $display("BENCH FAIL: %s (at %0.1f ns, core cycle %0d)", reason, $realtime, cycle);
    else if (fail_count == PRINT_LIMIT + 1)
      $display("BENCH FAIL: further failures are counted but not printed");
  endfunction

  function automatic string register_name(input logic [6:0] address);
    case (address)
      7'h00: return "ID";
      7'h01: return "CONTROL";
      7'h02: return "STATUS";
      7'h03: return "LOOP_LATENCY";
      7'h04: return "FRAME_RESULT";
      7'h05: return "SEARCH_THRESHOLD";
      7'h06: return "LOOP_GAIN";
      7'h08, 7'h09, 7'h0A, 7'h0B: return $sformatf("BRANCH%0d", address - 7'h08);
      7'h0C, 7'h0D, 7'h0E, 7'h0F: return $sformatf("FREQ%0d", address - 7'h0C);
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // loop latency of a frame received whole
  function automatic int frame_loop_latency(input int rate);
    if (rate < 2)
      return BARKER_LOOP_LATENCY;
    return (64 + correlators - 1) / correlators + 10;
  endfunction

  function automatic int chips_per_byte(input int rate);
    case (rate)
      0: return 88;
      1: return 44;
      2: return 16;
      default: return 8;
    endcase
  endfunction

  // case loading

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // one part's params, expected stream and branch words, after the parts before it
  task automatic load_part(input int part);
    string path;
    string folder;
    int line;
    int first_line;
    int first_frame;
    int lines;
    int frames;
    int frame;
    folder = part_path[part];
    for (int i = 0; i < PARAM_DEPTH; i++)
      params[i] = 32'hBAD0_BAD0;

    path = {folder, "/params.mem"};
    if (!file_exists(path)) begin
      fail($sformatf("stimulus file %s is missing", path));
      return;
    end
    $readmemh(path, params);
    for (int i = 0; i < 10; i++)
      if (params[i] === 32'hBAD0_BAD0)
        fail($sformatf("%s holds fewer than 10 words", path));
    lines = params[0];
    frames = params[1];
    first_line = expect_lines;
    first_frame = frame_count;
    if (frames < 1 || first_frame + frames > MAX_FRAMES || 11 + 2 * frames > PARAM_DEPTH) begin
      fail($sformatf("%s gives %0d frames", path, frames));
      return;
    end
    if (params[11 + 2 * (frames - 1)] === 32'hBAD0_BAD0)
      fail($sformatf("%s ends before the last frame's words", path));

    // a later part continues every lane where the first part ends, which keeps the lanes in step only
    // when the first part's lanes are of one length and both parts run each lane at the same clock offset
    for (int k = 0; k < LANES; k++) begin
      part_first_sample[part][k] = lane_samples[k];
      part_samples[part][k] = params[2 + k];
      if (part == 0)
        lane_ppb[k] = $signed(params[6 + k]);
      else if ($signed(params[6 + k]) != lane_ppb[k])
        fail($sformatf("%s runs lane %0d at %0d ppb, the case before it at %0d", path, k, $signed(params[6 + k]),
                       lane_ppb[k]));
      if (part > 0 && part_samples[0][k] != part_samples[0][0])
        fail($sformatf("case %s has lanes of different lengths, so no case can follow it", part_path[0]));
      lane_samples[k] += part_samples[part][k];
      if (!file_exists($sformatf("%s/lane%0d.mem", folder, k)))
        fail($sformatf("stimulus file %s/lane%0d.mem is missing", folder, k));
    end

    // expected byte stream
    path = {folder, "/expect.mem"};
    if (!file_exists(path)) begin
      fail($sformatf("stimulus file %s is missing", path));
      return;
    end
    if (lines < 6 || first_line + lines > EXPECT_DEPTH) begin
      fail($sformatf("%s: %0d expected bytes is out of range", path, lines));
      return;
    end
    $readmemh(path, expect_mem, first_line, first_line + lines - 1);
    if (expect_mem[first_line + lines - 1][11])
      fail($sformatf("%s holds fewer than %0d lines", path, lines));
    expect_lines = first_line + lines;

    // frame packets
    frame = first_frame;
    line = first_line;
    while (line < expect_lines && frame < first_frame + frames) begin
      if (!expect_mem[line][8]) begin
        fail($sformatf("%s line %0d should open a packet", path, line - first_line));
        break;
      end
      frame_offset[frame] = line;
      while (line < expect_lines && !expect_mem[line][9])
        line++;
      frame_length[frame] = line - frame_offset[frame] + 1;
      frame_antenna[frame] = params[10 + 2 * (frame - first_frame)];
      frame_sample[frame] = params[11 + 2 * (frame - first_frame)];
      if (frame_antenna[frame] >= 0 && frame_antenna[frame] < LANES)
        frame_sample[frame] += part_first_sample[part][frame_antenna[frame]];
      line++;
      frame++;
    end
    if (frame != first_frame + frames || line != expect_lines)
      fail($sformatf("%s holds %0d packets in %0d lines, params give %0d frames in %0d lines",
                     path, frame - first_frame, line - first_line, frames, lines));
    frame_count = frame;

    // branch expectations follow the frame words
    if (params[10 + 2 * frames] !== BRANCH_MARK || 11 + 2 * frames + 4 * frames > PARAM_DEPTH) begin
      fail($sformatf("%s/params.mem holds no branch expectations after its frame words", folder));
      branch_known = 0;
    end else begin
      for (int f = 0; f < frames; f++)
        for (int k = 0; k < LANES; k++)
          frame_branch[first_frame + f][k] = params[11 + 2 * frames + 4 * f + k];
      if (params[10 + 6 * frames] === 32'hBAD0_BAD0)
        fail($sformatf("%s/params.mem ends before the last frame's branch words", folder));
    end
  endtask

  task automatic load_case();
    int antenna;
    int sample;
    real nominal_ps;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = 12'h800;
    frame_count = 0;
    expect_lines = 0;
    branch_known = 1;
    for (int k = 0; k < LANES; k++)
      lane_samples[k] = 0;
    for (int part = 0; part < part_count; part++)
      load_part(part);
    if (frame_count == 0) begin
      branch_known = 0;
      return;
    end

    // lane clocks
    nominal_ps = period_ns * 1000.0 * 3.125;
    for (int k = 0; k < LANES; k++) begin
      lane_period_ns[k] = $floor(nominal_ps / (1.0 + lane_ppb[k] * 1.0e-9)) / 1000.0;
      lane_high_ns[k] = lane_period_ns[k] / 2.0;
      lane_start_ns[k] = lane_phase_ns[k];
      lane_stop_ns[k] = lane_start_ns[k] + lane_samples[k] * lane_period_ns[k];
      if (lane_samples[k] < 1 || lane_samples[k] > LANE_DEPTH)
        fail($sformatf("lane %0d has %0d samples, the bench holds 1 to %0d", k, lane_samples[k], LANE_DEPTH));
      $display("lane %0d: %0d samples, %0d ppb, period %0.3f ns, first edge at %0.3f ns",
               k, lane_samples[k], lane_ppb[k], lane_period_ns[k], lane_start_ns[k]);
    end

    for (int f = 0; f < frame_count; f++) begin
      logic [7:0] tag;
      int length_us;
      bit short_preamble;
      tag = expect_mem[frame_offset[f]][7:0];
      if (tag[7:3] != 5'b01000 || frame_length[f] < 6)
        fail($sformatf("expected frame %0d has tag 0x%02h and %0d bytes", f, tag, frame_length[f]));
      frame_rate[f] = tag[1:0];
      short_preamble = tag[2];
      length_us = {expect_mem[frame_offset[f] + 4][7:0], expect_mem[frame_offset[f] + 3][7:0]};
      antenna = frame_antenna[f];
      sample = frame_sample[f];
      if (antenna < 0 || antenna >= LANES || sample < 0 || sample >= lane_samples[antenna & 3]) begin
        fail($sformatf("frame %0d ends on antenna %0d sample %0d, outside the lane files", f, antenna, sample));
        antenna = 0;
      end
      frame_end_ns[f] = lane_start_ns[antenna] + sample * lane_period_ns[antenna] + lane_high_ns[antenna];
      // a microsecond on the air is 11 chips of four lane cycles
      frame_start_ns[f] = frame_end_ns[f] - 44.0 * lane_period_ns[antenna] * ((short_preamble ? 96 : 192) + length_us);
      frame_state[f] = FRAME_PENDING;
      frame_drop[f] = 4'b0000;
      frame_first_payload_cycle[f] = -1;
      frame_last_payload_cycle[f] = -1;
      frame_last_payload_ns[f] = 0.0;
      $display("frame %0d: tag 0x%02h, %0d payload bytes, on air %0.1f to %0.1f ns, last chip on antenna %0d",
               f, tag, frame_length[f] - 6, frame_start_ns[f], frame_end_ns[f], antenna);
    end
  endtask

  // clocks and lanes

  // edges are placed from absolute times so that rounding to the time precision never accumulates
  initial begin
    longint edges;
    edges = 0;
    wait (case_ready);
    forever begin
      edges++;
      #(edges * core_half_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  function automatic logic [7:0] scramble(inout logic [15:0] state);
    state = state ^ (state << 7);
    state = state ^ (state >> 9);
    state = state ^ (state << 8);
    return state[7:0];
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [16:0] samples [LANE_DEPTH];
    logic [15:0] noise;
    int n;

    initial begin
      ant_data[k] = 8'h00;
      ant_scan_in[k] = 1'b0;
      lane_enabled_cycles[k] = 0;
      noise = 16'hACE1 ^ 16'(k * 4919);
      n = 0;
      wait (case_ready);
      for (int i = 0; i < LANE_DEPTH; i++)
        samples[i] = 17'h10000;
      for (int part = 0; part < part_count; part++) begin
        string path;
        int first;
        int last;
        path = $sformatf("%s/lane%0d.mem", part_path[part], k);
        first = part_first_sample[part][k];
        last = first + part_samples[part][k] - 1;
        if (part_samples[part][k] > 0 && last < LANE_DEPTH && file_exists(path)) begin
          $readmemh(path, samples, first, last);
          if (samples[last][16])
            fail($sformatf("%s holds fewer than %0d samples", path, part_samples[part][k]));
        end
      end
      lanes_loaded++;

      // I launched on the rising edge and Q on the falling edge, each valid from 5.0 ns
      // after its edge to 1.0 ns after the next one and scrambled in between
      forever begin
        #(lane_start_ns[k] + n * lane_period_ns[k] - $realtime);
        ant_clk[k] = 1'b1;
        if (!ant_rst_n[k])
          lane_enabled_cycles[k] = 0;
        else if (model_rx_on)
          lane_enabled_cycles[k]++;
        #(LANE_HOLD_NS);
        ant_data[k] = scramble(noise);
        if (n == LANE_RESET_CYCLES) begin
          ant_rst_n[k] = 1'b1;
          lane_change_ns[k] = $realtime;
        end
        #(LANE_VALID_NS - LANE_HOLD_NS);
        ant_data[k] = (n < lane_samples[k]) ? samples[n][15:8] : 8'h00;
        #(lane_high_ns[k] - LANE_VALID_NS);
        ant_clk[k] = 1'b0;
        #(LANE_HOLD_NS);
        ant_data[k] = scramble(noise);
        #(LANE_VALID_NS - LANE_HOLD_NS);
        ant_data[k] = (n < lane_samples[k]) ? samples[n][7:0] : 8'h00;
        n++;
      end
    end
  end

  function automatic int ring_position(input int k);
    return int'((lane_enabled_cycles[k] / 4) % 512);
  endfunction

  // a frame whose packet has ended no longer counts, so STATUS shows no frame in progress after its trailer
  function automatic bit frame_on_air(input real now);
    for (int f = 0; f < frame_count; f++)
      if (frame_state[f] == FRAME_PENDING && now >= frame_start_ns[f] - 5000.0 && now <= frame_end_ns[f] + 3000.0)
        return 1;
    return 0;
  endfunction

  // register model

  task automatic status_expectation(output logic [15:0] value, output logic [15:0] mask);
    real now;
    bit lanes_settled;
    now = $realtime;
    value = 16'h0000;
    mask = 16'h0000;
    lanes_settled = 1;
    for (int k = 0; k < LANES; k++)
      if (now - lane_change_ns[k] < SETTLE_NS)
        lanes_settled = 0;
    if (now - rx_change_ns >= SETTLE_NS) begin
      mask[0] = 1'b1;
      value[0] = model_rx_on;
    end
    if (!frame_open && !frame_on_air(now))
      mask[1] = 1'b1;
    if (model_rx_on && now - rx_change_ns >= SETTLE_NS && lanes_settled) begin
      mask[5:2] = 4'b1111;
      for (int k = 0; k < LANES; k++)
        value[2 + k] = !ant_rst_n[k];
    end
    if (model_rx_on && now - rx_change_ns >= SETTLE_NS && model_overrun_known) begin
      mask[9:6] = 4'b1111;
      value[9:6] = model_overrun;
    end
    if (model_fresh) begin
      mask[13:6] = 8'hFF;
      value[13:6] = 8'h00;
    end
  endtask

  task automatic register_expectation(input logic [6:0] address, output logic [15:0] value,
                                      output logic [15:0] mask, output int kind);
    kind = READ_VALUE;
    value = 16'h0000;
    mask = 16'hFFFF;
    case (address)
      REGISTER_ID: value = ID_VALUE;
      REGISTER_CONTROL: begin
        value = model_control;
        mask = CONTROL_FIELDS;
      end
      REGISTER_STATUS: status_expectation(value, mask);
      REGISTER_LOOP_LATENCY: begin
        kind = READ_LATENCY;
        if (!model_fresh)
          mask = 16'h0000;
      end
      REGISTER_FRAME_RESULT: value = {model_frames_finished, model_last_trailer};
      REGISTER_SEARCH_THRESHOLD: value = model_threshold;
      REGISTER_LOOP_GAIN: begin
        value = model_loop_gain;
        mask = LOOP_GAIN_FIELDS;
      end
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D, 7'h0E, 7'h0F:
        if (!model_fresh)
          mask = 16'h0000;
      default: value = 16'h0000;
    endcase
  endtask

  function automatic void choose_next_frame();
    real now;
    now = $realtime;
    while (next_frame < frame_count && frame_start_ns[next_frame] < now) begin
      if (frame_state[next_frame] == FRAME_PENDING)
        frame_state[next_frame] = FRAME_SKIPPED;
      next_frame++;
    end
  endfunction

  // called in the cycle in which a write takes effect
  function automatic void apply_write(input logic [6:0] address, input logic [15:0] value);
    bit receive;
    case (address)
      REGISTER_CONTROL: begin
        receive = value[0];
        model_control = value & CONTROL_FIELDS;
        if (model_rx_on && !receive) begin
          rx_off_cycle = cycle;
          rx_change_ns = $realtime;
          if (frame_open) begin
            frame_abort_due = 1;
            frame_abort_reported = 0;
            abort_effect_cycle = cycle;
            bytes_after_abort = 0;
          end
        end
        if (!model_rx_on && receive) begin
          rx_change_ns = $realtime;
          rx_enable_count++;
          model_fresh = 0;
          model_overrun = 4'b0000;
          if (rx_enable_count > 1)
            choose_next_frame();
        end
        model_rx_on = receive;
      end
      REGISTER_SEARCH_THRESHOLD: model_threshold = value;
      REGISTER_LOOP_GAIN: model_loop_gain = value & LOOP_GAIN_FIELDS;
      default: ;
    endcase
  endfunction

  function automatic void core_reset_model();
    if (frame_open) begin
      if (frame_index >= 0)
        frame_state[frame_index] = FRAME_LOST;
      $display("frame %0d lost in the core reset after %0d bytes", frame_index, frame_position);
    end
    frame_open = 0;
    frame_abort_due = 0;
    status_open = 0;
    pending.delete();
    if (model_rx_on)
      rx_change_ns = $realtime;
    model_rx_on = 0;
    model_control = CONTROL_RESET;
    model_threshold = THRESHOLD_RESET;
    model_loop_gain = LOOP_GAIN_RESET;
    model_frames_finished = 8'h00;
    model_last_trailer = 8'h00;
    model_fresh = 1;
    rx_off_cycle = cycle;
    core_reset_count++;
  endfunction

  // byte stream monitor

  function automatic void frame_mismatch(input string what);
    frame_mismatches++;
    if (frame_mismatches == 1)
      frame_first_mismatch = what;
  endfunction

  function automatic void frame_start(input logic [7:0] tag);
    if (frame_open) begin
      fail($sformatf("frame packet started inside the packet of frame %0d", frame_index));
      if (frame_index >= 0)
        frame_state[frame_index] = FRAME_BROKEN;
    end
    if (!model_rx_on && cycle > rx_off_cycle + ABORT_CYCLES)
      fail("frame packet started while receive is off");
    frame_open = 1;
    frame_position = 0;
    frame_mismatches = 0;
    frame_first_mismatch = "";
    frame_head = $sformatf("%02h", tag);
    frame_abort_due = 0;
    frame_index = -1;
    previous_byte_cycle = cycle;
    previous_byte_held = run_has_status;

    // a frame whose packet can no longer start is left pending and reported as not received
    while (next_frame < frame_count && $realtime > frame_end_ns[next_frame] + RX_LATENCY_LIMIT_NS)
      next_frame++;
    if (next_frame < frame_count && $realtime > frame_start_ns[next_frame]) begin
      frame_index = next_frame;
      next_frame++;
    end else begin
      fail($sformatf("frame packet with tag 0x%02h where no frame is on the air", tag));
    end
    if (frame_index >= 0 && {2'b01, tag} != expect_mem[frame_offset[frame_index]][9:0])
      frame_mismatch($sformatf("tag 0x%02h, expected 0x%02h", tag, expect_mem[frame_offset[frame_index]][7:0]));
    frame_position = 1;
  endfunction

  function automatic void frame_finish(input logic [7:0] trailer);
    logic [7:0] expected_trailer;
    logic [3:0] mask;
    int length;
    int f;
    real latency;
    f = frame_index;
    frame_open = 0;
    model_frames_finished++;
    model_last_trailer = trailer;
    trailers_seen++;
    -> trailer_sent;
    last_trailer_complete = 0;
    if (f < 0)
      return;
    length = frame_length[f];
    expected_trailer = expect_mem[frame_offset[f] + length - 1][7:0];
    mask = expected_trailer[7:4] & ~frame_drop[f];
    if (frame_abort_due) begin
      frame_state[f] = FRAME_ABORTED;
      if (frame_position > length - 1)
        frame_mismatch($sformatf("aborted packet has %0d bytes, more than the frame's %0d", frame_position + 1, length));
      // complete as well when every PSDU byte left before the trailer
      if (trailer[3:0] != {3'b001, frame_position == length - 1} || trailer[7:4] != mask)
        fail($sformatf("frame %0d: aborted trailer 0x%02h after %0d of %0d PSDU bytes, expected 0x%01h%01h", f, trailer,
                       frame_position - 5, length - 6, mask, {3'b001, frame_position == length - 1}));
      $display("frame %0d aborted after %0d bytes, trailer 0x%02h", f, frame_position, trailer);
    end else begin
      if (frame_position != length - 1)
        frame_mismatch($sformatf("packet has %0d bytes, expected %0d", frame_position + 1, length));
      if (trailer != {mask, expected_trailer[3:0]})
        frame_mismatch($sformatf("trailer 0x%02h, expected 0x%02h", trailer, {mask, expected_trailer[3:0]}));
      frame_state[f] = (frame_mismatches == 0) ? FRAME_RECEIVED : FRAME_BROKEN;
      last_trailer_complete = (frame_mismatches == 0);
      last_trailer_frame = f;
      if (frame_mismatches == 0 && frame_drop[f] == 4'b0000 && length > 6) begin
        latency = frame_last_payload_ns[f] - frame_end_ns[f];
        latency_frames++;
        if (latency > worst_rx_latency_ns)
          worst_rx_latency_ns = latency;
        if (latency > RX_LATENCY_LIMIT_NS)
          fail($sformatf("frame %0d: receive latency %0.1f ns is above %0.0f ns", f, latency, RX_LATENCY_LIMIT_NS));
        $display("frame %0d received, %0d bytes, trailer 0x%02h, receive latency %0.1f ns",
                 f, length, trailer, latency);
      end else if (frame_mismatches == 0) begin
        $display("frame %0d received, %0d bytes, trailer 0x%02h", f, length, trailer);
      end
    end
    if (frame_mismatches > 0) begin
      fail($sformatf("frame %0d: %0d bytes differ from expect.mem, first: %s", f, frame_mismatches, frame_first_mismatch));
      $display("frame %0d packet starts %s", f, frame_head);
    end
    frame_abort_due = 0;
  endfunction

  function automatic void frame_byte(input logic [7:0] data, input logic last);
    int f;
    int length;
    frame_bytes_seen++;
    f = frame_index;
    if (frame_position < 12)
      frame_head = {frame_head, $sformatf(" %02h", data)};
    if (frame_abort_due && !last) begin
      bytes_after_abort++;
      if (bytes_after_abort > 1)
        fail($sformatf("frame %0d: byte %0d left after receive was turned off", f, frame_position));
    end
    if (f >= 0) begin
      length = frame_length[f];
      if (!last && frame_position > 5 && frame_position < length - 1 &&
          cycle - last_payload_cycle < PAYLOAD_SPACING_CYCLES)
        fail($sformatf("frame %0d: payload bytes %0d and %0d left %0d cycles apart", f, frame_position - 6,
                       frame_position - 5, cycle - last_payload_cycle));
      if (frame_position >= 5)
        last_payload_cycle = cycle;
      if (frame_position == 7)
        -> payload_running;
      if (frame_position == 5)
        frame_first_payload_cycle[f] = cycle;
      if (frame_position == length - 2) begin
        frame_last_payload_cycle[f] = cycle;
        frame_last_payload_ns[f] = $realtime + core_half_ns;
      end
    end
    if (last) begin
      check_trailer_spacing();
      frame_finish(data);
      return;
    end
    previous_byte_cycle = cycle;
    previous_byte_held = run_has_status;
    if (f >= 0) begin
      if (frame_position >= length - 1)
        frame_mismatch($sformatf("byte %0d (0x%02h) past the expected trailer position", frame_position, data));
      else if (data != expect_mem[frame_offset[f] + frame_position][7:0])
        frame_mismatch($sformatf("byte %0d is 0x%02h, expected 0x%02h", frame_position, data,
                                 expect_mem[frame_offset[f] + frame_position][7:0]));
    end
    frame_position++;
  endfunction

  // a frame byte can wait behind a status packet only in an unbroken run of bytes that holds that packet
  function automatic void check_trailer_spacing();
    int limit;
    string held;
    limit = previous_byte_held ? TRAILER_SPACING_HELD_CYCLES : TRAILER_SPACING_CYCLES;
    held = previous_byte_held ? ", that byte ran behind a status packet" : "";
    if (cycle - previous_byte_cycle < limit)
      fail($sformatf("frame %0d: trailer %0d cycles after the byte before it, at least %0d expected%s", frame_index,
                     cycle - previous_byte_cycle, limit, held));
  endfunction

  function automatic void answer_start();
    longint frame_bytes;
    status_open = 1;
    status_position = 1;
    if (pending.size() == 0) begin
      fail("status packet without a read");
      answer.address = 7'h7F;
      answer.mask = 16'h0000;
      answer.kind = READ_VALUE;
      answer.after_frame = 0;
      answer.after_complete_frame = 0;
      return;
    end
    answer = pending.pop_front();
    frame_bytes = frame_bytes_seen - answer.frame_bytes_at_accept;
    if (frame_bytes > 1)
      frame_bytes = 1;
    if (cycle > answer.accept_cycle + ANSWER_CYCLES + frame_bytes)
      fail($sformatf("read of %s answered %0d cycles after the read byte", register_name(answer.address),
                     cycle - answer.accept_cycle));
    if (answer.nested && !frame_open)
      fail($sformatf("read of %s during a frame was not answered inside the frame packet", register_name(answer.address)));
    if (pending.size() > 0)
      fail("a read was taken while the answer to the previous read was still waiting");
  endfunction

  // the reference and the branch may each take their on-time sample as phase 3 of one chip or phase 0 of the
  // next, so the whole-chip deskew may be two chips and a half off the true delay
  // FREQ must hold the carrier to within the reach of the frequency estimate
  function automatic void check_branch(input logic [6:0] address, input int f, input logic [15:0] data);
    int k;
    int deskew_error;
    int frequency_error;
    int slips_minimum;
    logic [31:0] expected;
    k = address[1:0];
    expected = frame_branch[f][k];
    if (address[2]) begin
      frequency_error = $signed(data) - $signed(expected[31:16]);
      $display("frame %0d FREQ%0d %0d, carrier gives %0d", f, k, $signed(data), $signed(expected[31:16]));
      if (frequency_error > FREQ_TOLERANCE || frequency_error < -FREQ_TOLERANCE)
        fail($sformatf("frame %0d: FREQ%0d reads %0d, the carrier gives %0d (tolerance %0d)", f, k, $signed(data),
                       $signed(expected[31:16]), FREQ_TOLERANCE));
    end else begin
      deskew_error = 4 * data[5:0] - expected[7:0];
      slips_minimum = ($signed(expected[15:8]) < 0) ? -$signed(expected[15:8]) : $signed(expected[15:8]);
      slips_minimum = (slips_minimum > 0) ? (slips_minimum - 1) / 4 : 0;
      $display("frame %0d BRANCH%0d deskew %0d phase %0d slips %0d, delay gives deskew %0.2f and at least %0d slips",
               f, k, data[5:0], data[7:6], data[15:8], expected[7:0] / 4.0, slips_minimum);
      if (deskew_error > DESKEW_TOLERANCE || deskew_error < -DESKEW_TOLERANCE)
        fail($sformatf("frame %0d: BRANCH%0d deskew %0d, the delays give %0.2f chips", f, k, data[5:0],
                       expected[7:0] / 4.0));
      if (data[15:8] < slips_minimum)
        fail($sformatf("frame %0d: BRANCH%0d counts %0d slips, the clock offset needs at least %0d", f, k,
                       data[15:8], slips_minimum));
    end
  endfunction

  function automatic void answer_finish();
    logic [15:0] data;
    status_open = 0;
    answers_completed++;
    last_answer_end_cycle = cycle;
    data = {status_bytes[2], status_bytes[3]};
    if (status_bytes[1] != {1'b0, answer.address}) begin
      fail($sformatf("status packet for address 0x%02h, the read was for %s", status_bytes[1], register_name(answer.address)));
      return;
    end
    if ((data & answer.mask) != (answer.value & answer.mask))
      fail($sformatf("%s reads 0x%04h, expected 0x%04h under mask 0x%04h", register_name(answer.address), data,
                     answer.value, answer.mask));
    if (answer.kind == READ_BRANCH || answer.kind == READ_FREQ)
      check_branch(answer.address, answer.frame, data);
    if (answer.kind == READ_LATENCY) begin
      if (data[7:0] > LOOP_LATENCY_LIMIT || data[15:8] > LOOP_LATENCY_LIMIT)
        fail($sformatf("LOOP_LATENCY reads 0x%04h, a frame's worst is above %0d cycles", data, LOOP_LATENCY_LIMIT));
      if (answer.after_frame) begin
        latency_reads++;
        if (data[7:0] > worst_loop_latency)
          worst_loop_latency = data[7:0];
      end
      if (answer.after_complete_frame && data[7:0] == 8'h00)
        fail("LOOP_LATENCY reads 0 after a complete frame");
      if (answer.after_complete_frame && answer.frame >= 0 && data[7:0] != 8'(frame_loop_latency(frame_rate[answer.frame])))
        fail($sformatf("LOOP_LATENCY reads %0d after frame %0d, expected %0d for its rate", data[7:0], answer.frame,
                       frame_loop_latency(frame_rate[answer.frame])));
    end
  endfunction

  function automatic void monitor_cycle();
    if ($isunknown({mac_rx_data, mac_rx_valid, mac_rx_first, mac_rx_last, mac_cfg_ready})) begin
      if (!unknown_reported)
        fail("mac_rx_* or mac_cfg_ready is unknown after reset");
      unknown_reported = 1;
      return;
    end
    unknown_reported = 0;

    if (!core_rst_n) begin
      if (mac_rx_valid)
        fail("a byte left during the core reset");
      if (mac_cfg_ready)
        fail("mac_cfg_ready is high during the core reset");
      return;
    end

    if (frame_abort_due && frame_open && !frame_abort_reported && cycle > abort_effect_cycle + ABORT_CYCLES) begin
      fail($sformatf("frame %0d: no aborted trailer within %0d cycles of clearing rx_enable", frame_index, ABORT_CYCLES));
      frame_abort_reported = 1;
    end

    if (!mac_rx_valid) begin
      run_has_status = 0;
      if (mac_rx_first || mac_rx_last)
        fail("mac_rx_first or mac_rx_last is high without mac_rx_valid");
      if (status_open) begin
        fail("status packet not sent in four consecutive cycles");
        status_open = 0;
      end
      return;
    end

    if (status_open) begin
      run_has_status = 1;
      if (mac_rx_first)
        fail("packet started inside a status packet");
      status_bytes[status_position] = mac_rx_data;
      if (mac_rx_last != (status_position == 3))
        fail($sformatf("status packet byte %0d has mac_rx_last %0d", status_position, mac_rx_last));
      status_position++;
      if (status_position == 4)
        answer_finish();
      return;
    end

    if (mac_rx_first) begin
      if (mac_rx_data == 8'h80) begin
        if (mac_rx_last)
          fail("status packet tag marked last");
        status_bytes[0] = mac_rx_data;
        run_has_status = 1;
        answer_start();
      end else if (mac_rx_data[7:3] == 5'b01000) begin
        if (mac_rx_last)
          fail("frame packet tag marked last");
        frame_start(mac_rx_data);
      end else begin
        fail($sformatf("packet with unknown tag 0x%02h", mac_rx_data));
      end
      return;
    end

    if (!frame_open) begin
      fail($sformatf("byte 0x%02h outside any packet", mac_rx_data));
      return;
    end
    frame_byte(mac_rx_data, mac_rx_last);
  endfunction

  always @(negedge core_clk)
    if (case_ready)
      monitor_cycle();

  // configuration link

  task automatic next_cycle();
    @(posedge core_clk);
    #(INPUT_DELAY_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
    #(INPUT_DELAY_NS);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
    next_cycle();
  endtask

  task automatic link_acquire();
    do
      @(posedge core_clk);
    while (link_busy);
    link_busy = 1;
    #(INPUT_DELAY_NS);
  endtask

  task automatic link_release();
    wait_answers();
    link_busy = 0;
  endtask

  // called 1.0 ns after a rising edge; returns in the same position of the cycle after the transfer
  task automatic cfg_send(input logic [7:0] value, output longint taken);
    int waited;
    waited = 0;
    taken = -1;
    mac_cfg_data = value;
    mac_cfg_valid = 1'b1;
    while (taken < 0) begin
      @(negedge core_clk);
      if (mac_cfg_ready === 1'b1 && core_rst_n === 1'b1)
        taken = cycle;
      @(posedge core_clk);
      #(INPUT_DELAY_NS);
      waited++;
      if (taken < 0 && waited > READY_TIMEOUT_CYCLES) begin
        fail($sformatf("mac_cfg_ready stayed low for %0d cycles", READY_TIMEOUT_CYCLES));
        break;
      end
    end
    mac_cfg_valid = 1'b0;
    idle_pattern = {idle_pattern[6:0], idle_pattern[7] ^ idle_pattern[5] ^ idle_pattern[4] ^ idle_pattern[3]};
    mac_cfg_data = idle_pattern;
  endtask

  task automatic cfg_read_expect(input logic [6:0] address, input logic [15:0] value, input logic [15:0] mask,
                                 input int kind, input bit nested, input bit after_frame,
                                 input bit after_complete_frame, output longint taken);
    read_t request;
    cfg_send({1'b0, address}, taken);
    if (taken < 0)
      return;
    request.address = address;
    request.value = value;
    request.mask = mask;
    request.kind = kind;
    request.nested = nested;
    request.after_frame = after_frame;
    request.after_complete_frame = after_complete_frame;
    request.accept_cycle = taken;
    request.frame_bytes_at_accept = frame_bytes_seen;
    request.frame = read_frame;
    pending.push_back(request);
  endtask

  task automatic cfg_read(input logic [6:0] address, input bit nested, output longint taken);
    logic [15:0] value;
    logic [15:0] mask;
    int kind;
    register_expectation(address, value, mask, kind);
    cfg_read_expect(address, value, mask, kind, nested, 0, 0, taken);
  endtask

  task automatic cfg_write(input logic [6:0] address, input logic [15:0] value, output longint first_taken);
    longint taken;
    cfg_send({1'b1, address}, first_taken);
    cfg_send(value[15:8], taken);
    cfg_send(value[7:0], taken);
    if (taken >= 0)
      apply_write(address, value);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    longint taken;
    cfg_write(address, value, taken);
  endtask

  task automatic read_register(input logic [6:0] address);
    longint taken;
    cfg_read(address, 0, taken);
  endtask

  task automatic wait_answers();
    int limit;
    limit = 0;
    while ((pending.size() > 0 || status_open) && limit < 64) begin
      next_cycle();
      limit++;
    end
  endtask

  // the write must get in no later than the cycle after the answer of the read before it
  task automatic check_write_delay(input int answers_before, input longint write_taken, input string what);
    if (write_taken < 0)
      return;
    if (answers_completed > answers_before && write_taken > last_answer_end_cycle + 1)
      fail($sformatf("%s was taken %0d cycles after the answer ended", what, write_taken - last_answer_end_cycle));
  endtask

  // frame reads

  initial begin : frame_reader
    longint taken;
    logic [15:0] value;
    logic [15:0] mask;
    int kind;
    bit complete;
    int resets;
    int f;
    trailers_read = 0;
    wait (case_ready);
    forever begin
      while (trailers_seen == trailers_read)
        @(trailer_sent);
      trailers_read = trailers_seen;
      complete = last_trailer_complete;
      f = last_trailer_frame;
      resets = core_reset_count;
      wait_cycles(24);
      link_acquire();
      register_expectation(REGISTER_LOOP_LATENCY, value, mask, kind);
      read_frame = f;
      cfg_read_expect(REGISTER_LOOP_LATENCY, value, mask, kind, 0, 1,
                      complete && resets == core_reset_count && trailers_read == trailers_seen, taken);
      read_frame = -1;
      read_register(REGISTER_FRAME_RESULT);
      read_register(REGISTER_STATUS);

      // branch state of a frame received whole, before the next frame can lock, for its combined branches
      if (complete && resets == core_reset_count && trailers_read == trailers_seen && frame_drop[f] == 4'b0000 &&
          model_rx_on && branch_known) begin
        read_frame = f;
        for (int k = 0; k < LANES; k++) begin
          if (!expect_mem[frame_offset[f] + frame_length[f] - 1][4 + k])
            continue;
          cfg_read_expect(7'h08 + 7'(k), 16'h0000, 16'h0000, READ_BRANCH, 0, 0, 0, taken);
          cfg_read_expect(7'h0C + 7'(k), 16'h0000, 16'h0000, READ_FREQ, 0, 0, 0, taken);
        end
        read_frame = -1;
      end
      link_release();
    end
  end

  // a STATUS read nested in every frame of the runs without disturbances
  initial begin : status_reader
    longint taken;
    int f;
    wait (case_ready);
    forever begin
      @(payload_running);
      f = frame_index;
      if (!status_in_frames || f < 0)
        continue;
      link_acquire();
      if (frame_open && frame_index == f)
        cfg_read_expect(REGISTER_STATUS, mid_frame_status(f, 4'b0000), 16'h3FFF, READ_VALUE, 1, 0, 0, taken);
      link_release();
    end
  end

  // back-to-back reads through whole frames, so that answers meet header, payload and trailer bytes
  bit busy_link;

  initial begin : busy_reader
    logic [6:0] addresses [5] = '{REGISTER_STATUS, REGISTER_ID, REGISTER_CONTROL, REGISTER_LOOP_GAIN,
                                  REGISTER_SEARCH_THRESHOLD};
    logic [7:0] spacing;
    int index;
    int f;
    spacing = 8'h3B;
    index = 0;
    wait (case_ready);
    forever begin
      @(posedge core_clk);
      if (!busy_link || !model_rx_on || !frame_on_air($realtime) || frame_open)
        continue;
      f = next_frame;
      link_acquire();
      while (model_rx_on && (frame_open || frame_on_air($realtime)) && $realtime < frame_end_ns[f] + 4000.0) begin
        read_register(addresses[index]);
        index = (index + 1) % 5;
        wait_answers();
        spacing = {spacing[6:0], spacing[7] ^ spacing[5] ^ spacing[4] ^ spacing[3]};
        wait_cycles(1 + spacing[3:0]);
      end
      link_release();
    end
  end

  // resets

  task automatic core_reset_assert();
    next_cycle();
    core_rst_n = 1'b0;
    core_reset_model();
    $display("core reset asserted");
  endtask

  // releases the core reset and presents a read in the first cycle that mac_cfg_ready allows
  task automatic core_reset_release(input logic [6:0] address, input logic [15:0] value, input logic [15:0] mask);
    longint release_cycle;
    longint taken;
    next_cycle();
    core_rst_n = 1'b1;
    release_cycle = cycle;
    for (int i = 0; i < 2; i++) begin
      @(negedge core_clk);
      if (mac_cfg_ready !== 1'b0)
        fail($sformatf("mac_cfg_ready is high %0d cycles after the core reset was released", i));
      next_cycle();
    end
    cfg_read_expect(address, value, mask, READ_VALUE, 0, 0, 0, taken);
    if (taken != release_cycle + 2)
      fail($sformatf("read presented in the first cycle after the core reset was taken %0d cycles after release",
                     taken - release_cycle));
    $display("core reset released, first read taken %0d cycles after release", taken - release_cycle);
    wait_answers();
  endtask

  task automatic lane_reset_assert(input int k);
    @(posedge ant_clk[k]);
    #(INPUT_DELAY_NS);
    ant_rst_n[k] = 1'b0;
    lane_change_ns[k] = $realtime;
    lane_enabled_cycles[k] = 0;
    $display("lane %0d reset asserted", k);
  endtask

  // releases a lane reset and presents a read in the first core cycle after it
  task automatic lane_reset_release(input int k);
    longint taken;
    longint release_cycle;
    @(posedge ant_clk[k]);
    #(INPUT_DELAY_NS);
    ant_rst_n[k] = 1'b1;
    lane_change_ns[k] = $realtime;
    next_cycle();
    release_cycle = cycle;
    cfg_read(REGISTER_ID, frame_open, taken);
    if (taken != release_cycle)
      fail($sformatf("read presented in the first cycle after the lane %0d reset was taken %0d cycles later",
                     k, taken - release_cycle));
    wait_answers();
    $display("lane %0d reset released", k);
  endtask

  // scenario tasks

  task automatic wait_payload_byte(input int f, input int count, output bit found);
    found = 0;
    while (!found) begin
      @(posedge core_clk);
      if (frame_open && frame_index == f && frame_position >= 5 + count)
        found = 1;
      else if (frame_state[f] != FRAME_PENDING || $realtime > frame_end_ns[f] + 20000.0)
        break;
    end
    #(INPUT_DELAY_NS);
  endtask

  task automatic wait_ring_position(input int k, input int low, input int high, input real deadline_ns, output bit found);
    found = 0;
    while (!found && $realtime < deadline_ns) begin
      @(posedge core_clk);
      found = ring_position(k) >= low && ring_position(k) <= high;
    end
    #(INPUT_DELAY_NS);
  endtask

  function automatic logic [15:0] mid_frame_status(input int f, input logic [3:0] lanes_in_reset);
    logic [3:0] combined;
    combined = expect_mem[frame_offset[f] + frame_length[f] - 1][7:4] & ~lanes_in_reset;
    return {2'b00, combined, 4'b0000, lanes_in_reset, 2'b11};
  endfunction

  task automatic bring_up(input logic [15:0] control);
    wait_cycles(CORE_RESET_CYCLES);
    link_acquire();
    core_reset_release(REGISTER_ID, ID_VALUE, 16'hFFFF);
    register_test();
    write_register(REGISTER_CONTROL, control);
    wait_answers();
    link_release();
  endtask

  task automatic register_test();
    for (int address = 0; address < 17; address++)
      read_register(7'(address));
    read_register(7'h7F);
    write_register(REGISTER_ID, 16'h1234);
    read_register(REGISTER_ID);
    write_register(7'h07, 16'hFFFF);
    read_register(7'h07);
    write_register(REGISTER_STATUS, 16'hFFFF);
    read_register(REGISTER_STATUS);
    write_register(REGISTER_SEARCH_THRESHOLD, 16'h0055);
    read_register(REGISTER_SEARCH_THRESHOLD);
    write_register(REGISTER_SEARCH_THRESHOLD, THRESHOLD_RESET);
    write_register(REGISTER_LOOP_GAIN, 16'h0975);
    read_register(REGISTER_LOOP_GAIN);
    write_register(REGISTER_LOOP_GAIN, LOOP_GAIN_RESET);
    read_register(REGISTER_LOOP_GAIN);
    write_register(REGISTER_CONTROL, 16'h0A50);
    read_register(REGISTER_CONTROL);
    write_register(REGISTER_CONTROL, CONTROL_RESET);
    read_register(REGISTER_CONTROL);
    wait_answers();
  endtask

  // core reset alone in mid-frame with the ring pointers in a chosen half, held until the frame is off the air
  task automatic core_reset_in_frame(input int first, input int low, input int high, output int used);
    bit found;
    used = -1;
    for (int f = first; f < frame_count - 1 && used < 0; f++) begin
      wait_payload_byte(f, 1, found);
      if (!found)
        continue;
      wait_ring_position(0, low, high, frame_end_ns[f] - 4000.0, found);
      if (!found || !frame_open || frame_index != f)
        continue;
      link_acquire();
      $display("core reset in frame %0d, payload byte %0d, ring position %0d", f, frame_position - 5, ring_position(0));
      core_reset_assert();
      wait_until(frame_end_ns[f] + 2000.0);
      core_reset_release(REGISTER_STATUS, 16'h0000, 16'h0003);
      write_register(REGISTER_CONTROL, RECEIVE_ON);
      link_release();
      wait_until($realtime + 5000.0);
      link_acquire();
      read_register(REGISTER_STATUS);
      wait_answers();
      link_release();
      used = f;
    end
    if (used < 0)
      fail($sformatf("no frame from %0d on had payload on the air with ring position %0d to %0d", first, low, high));
  endtask

  // the run ends once the frame after the last disturbance is through
  function automatic void end_after_frame(input int f);
    if (f < 0 || f >= frame_count)
      return;
    frames_required = f + 1;
    run_end_ns = frame_end_ns[f] + 20000.0;
    $display("the run ends after frame %0d", f);
  endfunction

  // scenarios

  task automatic run_core_reset();
    int used;
    bring_up(RECEIVE_ON);
    core_reset_in_frame(1, 100, 200, used);
    if (used >= 0)
      core_reset_in_frame(used + 1, 330, 440, used);
    if (used >= 0)
      end_after_frame(used + 1);
  endtask

  task automatic run_lane_reset();
    bit found;
    int used;
    longint taken;
    bring_up(RECEIVE_ON);

    // lane 1 in mid-frame, ring pointers in the upper half
    used = -1;
    for (int f = 1; f < frame_count - 1 && used < 0; f++) begin
      wait_payload_byte(f, 1, found);
      if (!found)
        continue;
      wait_ring_position(1, 330, 440, frame_end_ns[f] - 6000.0, found);
      if (!found || !frame_open || frame_index != f)
        continue;
      $display("lane 1 reset in frame %0d, payload byte %0d, ring position %0d", f, frame_position - 5, ring_position(1));
      frame_drop[f] = 4'b0010;
      link_acquire();
      lane_reset_assert(1);
      wait_until($realtime + 1000.0);
      cfg_read_expect(REGISTER_STATUS, mid_frame_status(f, 4'b0010), 16'h3FFF, READ_VALUE, 1, 0, 0, taken);
      wait_answers();
      wait_until(lane_change_ns[1] + 2000.0);
      lane_reset_release(1);
      link_release();
      used = f;
    end
    if (used < 0) begin
      fail("no frame had payload on the air with lane 1 in the upper half of its ring");
      return;
    end

    // lane 2 between frames, ring pointers in the lower half
    found = 0;
    for (int g = used; g < frame_count - 1 && !found; g++) begin
      while (frame_state[g] == FRAME_PENDING && $realtime < frame_end_ns[g] + 20000.0)
        next_cycle();
      wait_until(frame_end_ns[g] + 2000.0);
      wait_ring_position(2, 100, 200, frame_start_ns[g + 1] - 4000.0, found);
      if (!found)
        continue;
      $display("lane 2 reset after frame %0d, ring position %0d", g, ring_position(2));
      link_acquire();
      lane_reset_assert(2);
      wait_until($realtime + 1000.0);
      cfg_read_expect(REGISTER_STATUS, 16'h0011, 16'h03FF, READ_VALUE, 0, 0, 0, taken);
      wait_answers();
      lane_reset_release(2);
      link_release();
      wait_until($realtime + 2000.0);
      link_acquire();
      read_register(REGISTER_STATUS);
      wait_answers();
      link_release();
      end_after_frame((g > used) ? g + 1 : used + 2);
    end
    if (!found)
      fail("no gap between frames had lane 2 in the lower half of its ring");
  endtask

  task automatic run_rx_off();
    bit found;
    longint taken;
    longint read_taken;
    longint write_taken;
    int answers_before;
    bring_up(RECEIVE_ON);

    // read in mid-frame, then the write that turns receive off
    wait_payload_byte(0, 6, found);
    if (!found) begin
      fail("frame 0 was not received far enough to turn receive off in it");
      return;
    end
    link_acquire();
    answers_before = answers_completed;
    cfg_read_expect(REGISTER_STATUS, mid_frame_status(0, 4'b0000), 16'h3FFF, READ_VALUE, 1, 0, 0, read_taken);
    cfg_write(REGISTER_CONTROL, RECEIVE_OFF, write_taken);
    check_write_delay(answers_before, write_taken, "write after a read in mid-frame");
    wait_cycles(ABORT_CYCLES + 24);
    if (frame_state[0] != FRAME_ABORTED)
      fail("frame 0 did not end as aborted");

    // served while receive is off
    cfg_read_expect(REGISTER_STATUS, 16'h0000, 16'h0003, READ_VALUE, 0, 0, 0, taken);
    read_register(REGISTER_FRAME_RESULT);
    read_register(REGISTER_CONTROL);
    wait_answers();

    // a core reset and a lane reset while receive is off
    core_reset_assert();
    wait_cycles(CORE_RESET_CYCLES);
    core_reset_release(REGISTER_ID, ID_VALUE, 16'hFFFF);
    read_register(REGISTER_CONTROL);
    read_register(REGISTER_FRAME_RESULT);
    wait_answers();
    lane_reset_assert(3);
    wait_until($realtime + 1000.0);
    lane_reset_release(3);
    cfg_read_expect(REGISTER_STATUS, 16'h0000, 16'h0003, READ_VALUE, 0, 0, 0, taken);
    wait_answers();
    if ($realtime > frame_start_ns[1] - 10000.0)
      fail("receive could not be turned on again before frame 1");
    wait_until(frame_end_ns[0] + 2000.0);
    write_register(REGISTER_CONTROL, RECEIVE_ON);
    link_release();

    // a nested read that leaves the frame complete
    if (frame_count < 3) begin
      fail("the case has too few frames for the receive-off run");
      return;
    end
    wait_payload_byte(1, 6, found);
    if (!found) begin
      fail("frame 1 was not received far enough for a nested read");
      return;
    end
    link_acquire();
    cfg_read_expect(REGISTER_LOOP_LATENCY, 16'h0000, 16'h0000, READ_LATENCY, 1, 0, 0, taken);
    wait_answers();
    link_release();

    // two reads in a row in mid-frame, then the write that turns receive off
    wait_payload_byte(2, 6, found);
    if (!found) begin
      fail("frame 2 was not received far enough for the two reads");
      return;
    end
    link_acquire();
    answers_before = answers_completed;
    cfg_read_expect(REGISTER_STATUS, mid_frame_status(2, 4'b0000), 16'h3FFF, READ_VALUE, 1, 0, 0, read_taken);
    cfg_read_expect(REGISTER_CONTROL, RECEIVE_ON, CONTROL_FIELDS, READ_VALUE, 1, 0, 0, taken);
    check_write_delay(answers_before, taken, "second read in mid-frame");
    answers_before = answers_completed;
    cfg_write(REGISTER_CONTROL, RECEIVE_OFF, write_taken);
    check_write_delay(answers_before, write_taken, "write after two reads in mid-frame");
    wait_cycles(ABORT_CYCLES + 24);
    if (frame_state[2] != FRAME_ABORTED)
      fail("frame 2 did not end as aborted");
    link_release();
    end_after_frame(2);
  endtask

  // reader_hold on one branch while its lane keeps writing, then the flag must clear when rx_enable rises
  // the full sequence also releases the hold and checks that the sticky flag stays set until rx_enable rises
  task automatic overrun_sequence(input int k, input string when, input bit full);
    longint taken;
    real start_ns;
    logic [15:0] flagged;
    flagged = 16'h0001 | (16'h0040 << k);
    if (full)
      $display("reader_hold on branch %0d %s", k, when);
    else
      $display("reader_hold on branch %0d", k);
    write_register(REGISTER_CONTROL, RECEIVE_ON | (16'h0100 << k));
    start_ns = $realtime;
    model_overrun_known = 0;
    wait_until(start_ns + 8000.0);
    cfg_read_expect(REGISTER_STATUS, 16'h0001, 16'h03C3, READ_VALUE, 0, 0, 0, taken);
    wait_until(start_ns + (full ? 40000.0 : 32000.0));
    cfg_read_expect(REGISTER_STATUS, flagged, 16'h03C3, READ_VALUE, 0, 0, 0, taken);
    if (full) begin
      write_register(REGISTER_CONTROL, RECEIVE_ON);
      cfg_read_expect(REGISTER_STATUS, flagged, 16'h03C1, READ_VALUE, 0, 0, 0, taken);
      wait_until($realtime + 10000.0);
      cfg_read_expect(REGISTER_STATUS, flagged, 16'h03C3, READ_VALUE, 0, 0, 0, taken);
    end
    write_register(REGISTER_CONTROL, RECEIVE_OFF);
    wait_until($realtime + 1000.0);
    write_register(REGISTER_CONTROL, RECEIVE_ON);
    model_overrun_known = 1;
    wait_until($realtime + 5000.0);
    cfg_read_expect(REGISTER_STATUS, 16'h0001, 16'h03C3, READ_VALUE, 0, 0, 0, taken);
    wait_answers();
  endtask

  task automatic run_overrun();
    bring_up(RECEIVE_ON);
    link_acquire();
    wait_until($realtime + 5000.0);
    overrun_sequence(1, "set while receive is on", 1);
    write_register(REGISTER_CONTROL, RECEIVE_OFF);
    wait_until($realtime + 1000.0);
    overrun_sequence(1, "set in the write that turns receive on", 1);
    overrun_sequence(0, "", 0);
    overrun_sequence(2, "", 0);
    overrun_sequence(3, "", 0);
    overrun_after_lane_reset(1);
    link_release();
    if ($realtime > frame_start_ns[0] - 10000.0)
      fail("the overrun sequences ran into frame 0");
    end_after_frame(0);
  endtask

  // frame ends and SFD search

  int frame_packets = 0;
  longint trailer_cycle = -1;

  always @(negedge core_clk)
    if (case_ready && core_rst_n === 1'b1 && mac_rx_valid === 1'b1 && mac_rx_first === 1'b1 &&
        mac_rx_data[7:3] == 5'b01000)
      frame_packets++;

  always @(trailer_sent)
    trailer_cycle = cycle;

  // a packet from a false SFD match comes on top of the frame's own packet
  task automatic run_sfd_lock();
    status_in_frames = 1;
    bring_up(RECEIVE_ON);
    wait_until(run_end_ns - 1000.0);
    if (frame_packets != frame_count)
      fail($sformatf("%0d frame packets left the receiver, expected %0d, one for each frame sent", frame_packets,
                     frame_count));
  endtask

  // the write that turns receive off has its last byte taken 1 to 6 cycles before the last PSDU byte is due,
  // one offset a frame in turn, and the last frame is received whole
  task automatic run_rx_off_last();
    bit found;
    int payload;
    int offset;
    longint before_last;
    longint spacing;
    longint due;
    longint write_taken;
    bring_up(RECEIVE_ON);
    for (int f = 0; f < frame_count - 1; f++) begin
      payload = frame_length[f] - 6;
      offset = 1 + f % 6;
      wait_payload_byte(f, payload - 2, found);
      if (found) begin
        before_last = last_payload_cycle;
        wait_payload_byte(f, payload - 1, found);
      end
      if (!found) begin
        fail($sformatf("frame %0d was not received as far as its last PSDU byte but one", f));
        continue;
      end

      // the last byte is due one byte time after the byte before it
      spacing = last_payload_cycle - before_last;
      due = last_payload_cycle + spacing;
      link_acquire();
      while (cycle < due - offset - 2)
        next_cycle();
      cfg_send({1'b1, REGISTER_CONTROL}, write_taken);
      cfg_send(RECEIVE_OFF[15:8], write_taken);
      cfg_send(RECEIVE_OFF[7:0], write_taken);
      if (write_taken >= 0)
        apply_write(REGISTER_CONTROL, RECEIVE_OFF);
      if (write_taken != due - offset)
        fail($sformatf("frame %0d: write's last byte taken in cycle %0d, planned for %0d", f, write_taken,
                       due - offset));
      while (frame_state[f] == FRAME_PENDING && $realtime < frame_end_ns[f] + 20000.0)
        next_cycle();
      $display("frame %0d: write's last byte in cycle %0d, %0d before the last PSDU byte was due", f, write_taken, offset);
      $display("frame %0d: %0d of %0d PSDU bytes, trailer 0x%02h%s", f, frame_position - 5, payload,
               model_last_trailer,
               (frame_position - 5 == payload) ? $sformatf(", last PSDU byte in cycle %0d", frame_last_payload_cycle[f]) : "");
      write_register(REGISTER_CONTROL, RECEIVE_ON);
      link_release();
      if ($realtime > frame_start_ns[f + 1] - 10000.0)
        fail($sformatf("receive could not be turned on again before frame %0d", f + 1));
    end
  endtask

  // FRAME_RESULT read once a frame, from 6 cycles before to 4 after the trailer in turn, counted from the trailer
  // as the receiver sends it before a status packet can hold it back.
  // Branch 0 is left out of every other frame, so that consecutive trailers differ.
  task automatic run_result_order();
    bit found;
    int payload;
    int offset;
    longint spacing;
    longint last_byte;
    longint taken;
    logic [15:0] old_result;
    logic [15:0] new_result;
    logic [15:0] value;
    bit covered [-6:4];
    foreach (covered[d])
      covered[d] = 0;
    spacing = -1;
    bring_up(RECEIVE_ON);
    for (int f = 0; f < frame_count; f++) begin
      payload = frame_length[f] - 6;
      if (f > 0) begin
        wait_until(frame_end_ns[f - 1] + 4000.0);
        link_acquire();
        write_register(REGISTER_CONTROL, f[0] ? 16'h00E1 : RECEIVE_ON);
        link_release();
        if ($realtime > frame_start_ns[f] - 10000.0)
          fail($sformatf("branch_enable could not be written before frame %0d", f));
      end
      frame_drop[f] = f[0] ? 4'b0001 : 4'b0000;

      wait_payload_byte(f, payload - 1, found);
      if (found) begin
        link_acquire();
        wait_payload_byte(f, payload, found);
      end
      if (!found) begin
        fail($sformatf("frame %0d was not received as far as its last PSDU byte", f));
        link_release();
        continue;
      end

      // the first read comes late enough to find the trailer's spacing, the others take the first offset not yet read
      // and then the cycle before the trailer
      offset = (spacing < 0) ? 4 : -1;
      for (int d = 4; d >= -6; d--)
        if (!covered[d] && spacing >= 0)
          offset = d;
      last_byte = frame_last_payload_cycle[f];
      old_result = {model_frames_finished, model_last_trailer};
      while (cycle < last_byte + ((spacing < 0) ? TRAILER_SPACING_CYCLES : spacing) + offset)
        next_cycle();
      cfg_read_expect(REGISTER_FRAME_RESULT, 16'h0000, 16'h0000, READ_VALUE, 0, 0, 0, taken);
      wait_answers();
      value = {status_bytes[2], status_bytes[3]};
      while (frame_state[f] == FRAME_PENDING && $realtime < frame_end_ns[f] + 20000.0)
        next_cycle();
      link_release();
      if (frame_state[f] == FRAME_PENDING) begin
        fail($sformatf("frame %0d ended with no trailer", f));
        continue;
      end
      new_result = {model_frames_finished, model_last_trailer};

      // a read at or after the trailer cannot hold it back, so it shows the spacing
      if (taken >= trailer_cycle && trailer_cycle - last_byte != spacing) begin
        if (spacing >= 0)
          $display("trailer %0d cycles after the last PSDU byte, not %0d, so the offsets are counted again",
                   trailer_cycle - last_byte, spacing);
        spacing = trailer_cycle - last_byte;
        foreach (covered[d])
          covered[d] = 0;
      end
      offset = int'(taken - last_byte - spacing);
      if (spacing >= 0 && offset >= -6 && offset <= 4)
        covered[offset] = 1;
      $display("frame %0d: FRAME_RESULT read %0d cycles from the trailer (cycle %0d, trailer in %0d), reads 0x%04h",
               f, offset, taken, trailer_cycle, value);
      if (old_result[7:0] == new_result[7:0])
        fail($sformatf("frame %0d: trailer 0x%02h equals the one before it, so the read cannot show the order", f,
                       new_result[7:0]));
      if (value != old_result && value != new_result)
        fail($sformatf("frame %0d: FRAME_RESULT read %0d cycles from the trailer is 0x%04h, expected 0x%04h or 0x%04h",
                       f, offset, value, old_result, new_result));
    end
    foreach (covered[d])
      if (!covered[d])
        fail($sformatf("FRAME_RESULT was never read %0d cycles from a trailer", d));
  endtask

  // frequency through long CCK frames

  // FREQ of every branch is read every 20 us through the payload, because its value at the end of a frame
  // shows only where a wandering frequency happens to stand
  initial begin : frequency_watch
    longint taken;
    int f;
    wait (case_ready);
    if (test_name == "cck_clean")
      forever begin
        @(payload_running);
        f = frame_index;
        while (f >= 0 && frame_open && frame_index == f) begin
          wait_until($realtime + 20000.0);
          link_acquire();
          if (frame_open && frame_index == f && frame_position < frame_length[f] - 30) begin
            read_frame = f;
            for (int k = 0; k < LANES; k++)
              cfg_read_expect(7'h0C + 7'(k), 16'h0000, 16'h0000, READ_FREQ, 1, 0, 0, taken);
            read_frame = -1;
          end
          link_release();
        end
      end
  end

  // search cleared in flight, and detection at a threshold of zero

  task automatic bring_up_threshold(input logic [15:0] threshold);
    bring_up(CONTROL_RESET);
    link_acquire();
    write_register(REGISTER_SEARCH_THRESHOLD, threshold);
    write_register(REGISTER_CONTROL, RECEIVE_ON);
    wait_answers();
    link_release();
  endtask

  // per-branch trim at 1 Mb/s

  // a trim shift of 8 halves each branch's reach, so a branch that misses some of its steps falls behind
  task automatic bring_up_trim_shift(input logic [3:0] shift);
    bring_up(CONTROL_RESET);
    link_acquire();
    write_register(REGISTER_LOOP_GAIN, {4'h0, shift, LOOP_GAIN_RESET[7:0]});
    write_register(REGISTER_CONTROL, RECEIVE_ON);
    wait_answers();
    link_release();
  endtask

  // branch 0 is taken out in the payload of the first frame of each pair and let go 0.9 us later, so it
  // searches alone on the rest of that frame until the restart at the frame's end clears its search.
  // lanes 0 and 1 run 50 ppm apart, so each later pair's restart falls about a quarter chip further into
  // branch 0's correlation, and the lane reset is also released one lane cycle later in each pair
  task automatic run_stale_search();
    bit found;
    int pairs;
    logic [15:0] threshold;
    threshold = 16'h0020;
    void'($value$plusargs("threshold=%h", threshold));
    $display("SEARCH_THRESHOLD 0x%04h", threshold);
    bring_up_threshold(threshold);
    pairs = 0;
    for (int f = 0; f + 1 < frame_count; f += 2) begin
      wait_payload_byte(f, 40, found);
      if (!found) begin
        fail($sformatf("frame %0d was not received as far as payload byte 40, where branch 0 is to be taken out", f));
        continue;
      end
      frame_drop[f] = 4'b0001;
      link_acquire();
      $display("branch 0 out in frame %0d, payload byte %0d, by %s", f, frame_position - 5, test_name);
      case (test_name)
        "stale_lane_reset": begin
          lane_reset_assert(0);
          wait_until($realtime + 900.0);
          repeat (pairs)
            @(posedge ant_clk[0]);
          lane_reset_release(0);
        end
        "stale_branch_enable": begin
          write_register(REGISTER_CONTROL, RECEIVE_ON & ~16'h0010);
          wait_until($realtime + 900.0);
          write_register(REGISTER_CONTROL, RECEIVE_ON);
        end
        "stale_reader_hold": begin
          write_register(REGISTER_CONTROL, RECEIVE_ON | 16'h0100);
          wait_until($realtime + 900.0);
          write_register(REGISTER_CONTROL, RECEIVE_ON);
        end
        default: ;
      endcase
      link_release();
      pairs++;
    end
    end_after_frame(frame_count - 1);
  endtask

  // overrun check after a lane reset

  // a lane reset with the branch's reader held leaves the read pointer where it stood, so the ring may never
  // report the lane caught up and the lane may never raise its overrun flag, however far its writes run
  task automatic overrun_after_lane_reset(input int k);
    longint taken;
    $display("lane %0d reset with reader_hold on branch %0d", k, k);
    model_overrun_known = 0;
    write_register(REGISTER_CONTROL, RECEIVE_ON | (16'h0100 << k));
    lane_reset_assert(k);
    wait_until($realtime + 1000.0);
    lane_reset_release(k);
    wait_until($realtime + 55000.0);
    cfg_read_expect(REGISTER_STATUS, 16'h0001, 16'h03C3, READ_VALUE, 0, 0, 0, taken);
    write_register(REGISTER_CONTROL, RECEIVE_ON);
    wait_until($realtime + 10000.0);
    cfg_read_expect(REGISTER_STATUS, 16'h0001, 16'h03C3, READ_VALUE, 0, 0, 0, taken);
    wait_answers();
    model_overrun_known = 1;
  endtask


  // end of run

  task automatic finish_run();
    int received;
    real cycles_per_chip;
    wait_until(run_end_ns);
    wait_answers();
    if (pending.size() > 0)
      fail($sformatf("%0d register reads were never answered", pending.size()));
    if (frame_open)
      fail($sformatf("frame %0d's packet is still open at the end of the run", frame_index));
    received = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_state[f] == FRAME_PENDING && f < frames_required)
        fail($sformatf("frame %0d (tag 0x%02h, %0d payload bytes) was not received", f,
                       expect_mem[frame_offset[f]][7:0], frame_length[f] - 6));
      if (frame_state[f] == FRAME_RECEIVED)
        received++;
    end
    if (frame_count == 0)
      fail("no frames to check");

    if (test_name == "workload" && frame_count > 0) begin
      if (frame_state[0] == FRAME_RECEIVED && frame_length[0] > 7) begin
        cycles_per_chip = real'(frame_last_payload_cycle[0] - frame_first_payload_cycle[0]) /
                          real'(chips_per_byte(frame_rate[0]) * (frame_length[0] - 7));
        $display("FIGURE core_cycles_per_chip %0.5f", cycles_per_chip);
      end else begin
        fail("the workload frame was not received, so core_cycles_per_chip is not measured");
      end
    end
    if (latency_reads == 0)
      fail("LOOP_LATENCY was never read after a frame");
    else
      $display("FIGURE loop_latency_cycles %0d", worst_loop_latency);
    if (latency_frames == 0)
      fail("no frame was received complete, so the receive latency is not measured");
    else
      $display("FIGURE rx_latency_ns %0.1f", worst_rx_latency_ns);

    $display("%0d of %0d frames received complete, %0d register answers", received, frame_count, answers_completed);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test=%s", fail_count, test_name);
    $finish;
  endtask

  initial begin : watchdog
    wait (case_ready);
    #(end_ns + 200000.0);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL: watchdog in test=%s", test_name);
    $finish;
  end

  // main

  initial begin : main
    string period_text;
    mac_cfg_data = 8'h00;
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_scan_in = 8'h00;
    idle_pattern = 8'h5A;
    unknown_reported = 0;
    link_busy = 0;
    status_in_frames = 0;
    last_payload_cycle = 0;
    frame_open = 0;
    frame_index = -1;
    frame_position = 0;
    frame_abort_due = 0;
    status_open = 0;
    next_frame = 0;
    frame_bytes_seen = 0;
    previous_byte_cycle = 0;
    previous_byte_held = 0;
    run_has_status = 0;
    answers_completed = 0;
    last_answer_end_cycle = 0;
    trailers_seen = 0;
    last_trailer_complete = 0;
    latency_reads = 0;
    latency_frames = 0;
    worst_loop_latency = 0;
    worst_rx_latency_ns = 0.0;
    model_control = CONTROL_RESET;
    model_threshold = THRESHOLD_RESET;
    model_loop_gain = LOOP_GAIN_RESET;
    model_frames_finished = 8'h00;
    model_last_trailer = 8'h00;
    model_rx_on = 0;
    model_fresh = 1;
    model_overrun_known = 1;
    model_overrun = 4'b0000;
    rx_change_ns = 0.0;
    rx_off_cycle = 0;
    rx_enable_count = 0;
    core_reset_count = 0;
    // the lanes start 1.0 and 5.0 ns apart so that one lane's data changes fall on another lane's
    // edges, which saves a third of the simulator's time steps while every lane keeps its own phase
    lane_phase_ns[0] = 3.1;
    lane_phase_ns[1] = 4.1;
    lane_phase_ns[2] = 8.1;
    lane_phase_ns[3] = 9.1;
    for (int k = 0; k < LANES; k++)
      lane_change_ns[k] = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("correlators=%d", correlators));
    period_ns = 7.2727;
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    core_half_ns = period_ns / 2.0;
    case (test_name)
      "core_reset", "lane_reset", "rx_off": case_name = "traffic";
      "overrun": case_name = "ppm";
      "rx_off_last", "result_order": case_name = "frame_ends";
      "stale_lane_reset", "stale_branch_enable", "stale_reader_hold": case_name = "stale_search";
      default: case_name = test_name;
    endcase
    case_path = {"tests/cases/", case_name};
    part_path[0] = case_path;
    part_count = 1;
    if ($value$plusargs("append=%s", appended_name)) begin
      part_path[1] = {"tests/cases/", appended_name};
      part_count = 2;
      $display("test=%s case %s, then case %s, core period %0.4f ns", test_name, case_name, appended_name, period_ns);
    end else begin
      $display("test=%s case %s core period %0.4f ns", test_name, case_name, period_ns);
    end

    load_case();
    end_ns = 0.0;
    for (int k = 0; k < LANES; k++)
      if (lane_stop_ns[k] > end_ns)
        end_ns = lane_stop_ns[k];
    if (frame_count > 0 && frame_end_ns[frame_count - 1] + 20000.0 > end_ns)
      end_ns = frame_end_ns[frame_count - 1] + 20000.0;
    end_ns = end_ns + 2000.0;
    run_end_ns = end_ns;
    frames_required = frame_count;
    case_ready = 1;
    wait (lanes_loaded == LANES);

    if (frame_count == 0) begin
      $display("BENCH FAIL: the case could not be read");
      $finish;
    end

    case (test_name)
      "workload", "rates_long", "rates_short", "ppm", "noisy55", "drift", "trim_cck", "slips": begin
        status_in_frames = 1;
        busy_link = (test_name == "rates_long" || test_name == "rates_short" || test_name == "drift");
        bring_up(RECEIVE_ON);
      end
      "core_reset": run_core_reset();
      "lane_reset": run_lane_reset();
      "rx_off": run_rx_off();
      "overrun": run_overrun();
      "sfd_lock": run_sfd_lock();
      "rx_off_last": run_rx_off_last();
      "result_order": run_result_order();
      "cck_clean", "cck_near_ties": begin
        status_in_frames = 1;
        bring_up(RECEIVE_ON);
      end
      "trim_dbpsk": begin
        status_in_frames = 1;
        bring_up_trim_shift(4'd8);
      end
      "stale_lane_reset", "stale_branch_enable", "stale_reader_hold": run_stale_search();
      "threshold_zero": begin
        status_in_frames = 1;
        bring_up_threshold(16'h0000);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        bring_up(RECEIVE_ON);
      end
    endcase
    finish_run();
  end

endmodule
