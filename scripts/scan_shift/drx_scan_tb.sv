`timescale 1ns / 1ps

module drx_scan_tb;

  localparam real PERIOD_NS = 40.0;
  localparam real SAMPLE_NS = 30.0;
  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 64;

  // shift mode: every clock port on one 40 ns clock, resets inactive
  logic        clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire         core_clk = clk;
  wire         core_rst_n = 1'b1;
  wire  [3:0]  ant_clk = {4{clk}};
  wire  [3:0]  ant_rst_n = 4'b1111;
  logic [7:0]  ant_data [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  wire  [3:0]  ant_scan_in = scan_in[11:8];
  wire  [7:0]  mac_cfg_data = 8'h00;
  wire         mac_cfg_valid = 1'b0;
  wire         scan_en = 1'b1;
  wire         test_mode = 1'b1;
  wire  [7:0]  core_scan_in = scan_in[7:0];

`include "drx_bench_dut.svh"

  wire  [11:0] scan_out = {ant_scan_out, core_scan_out};

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int matched [CHAINS];
  int first_miss [CHAINS];
  string names [CHAINS];

  // xorshift patterns, a different one on each chain
  function automatic logic [PATTERN_BITS-1:0] make_pattern(input int chain);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) << 17);
    for (int step = 0; step < 8; step++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return state;
  endfunction

  initial begin
    int longest = 0;
    int failures = 0;
    int flops = 0;
    int value;
    int bit_index;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < 8)
        names[chain] = $sformatf("core_scan_in[%0d]", chain);
      else
        names[chain] = $sformatf("ant%0d_scan_in", chain - 8);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length given for %s", names[chain]);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        value = 0;
      inverted[chain] = value != 0;
      pattern[chain] = make_pattern(chain);
      matched[chain] = 0;
      first_miss[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // A bit driven in cycle n is seen at the output in cycle n + length, for chains that start on either clock edge,
    // because inputs change and outputs are read after the falling edge.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(posedge clk);
      #SAMPLE_NS;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          if (scan_out[chain] === (pattern[chain][bit_index] ^ inverted[chain]))
            matched[chain]++;
          else if (first_miss[chain] < 0)
            first_miss[chain] = bit_index;
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (matched[chain] == PATTERN_BITS) begin
        $display("%-16s %5d flops: %0d bits out after %0d cycles", names[chain], length[chain], PATTERN_BITS, length[chain]);
      end else begin
        $display("%-16s %5d flops: %0d of %0d bits out after %0d cycles, first miss at bit %0d",
                 names[chain], length[chain], matched[chain], PATTERN_BITS, length[chain], first_miss[chain]);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS: %0d of %0d chains shift %0d bits through, %0d flops, longest chain %0d", CHAINS, CHAINS, PATTERN_BITS, flops, longest);
    else
      $display("SCAN FAIL: %0d of %0d chains lose bits, %0d flops, longest chain %0d", failures, CHAINS, flops, longest);
    $finish;
  end

endmodule
