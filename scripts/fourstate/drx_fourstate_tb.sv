`timescale 1ns / 1ps

module drx_fourstate_tb;

  localparam real CORE_PERIOD_NS = 7.2727;
  localparam real LANE_PERIOD_NS = 22.7273;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_CYCLES = 2;
  localparam int IDLE_CYCLES = 300;
  localparam int ACTIVE_CYCLES = 200;
  localparam int READY_TIMEOUT_CYCLES = 64;
  localparam int ANSWER_TIMEOUT_CYCLES = 64;
  localparam int PRINT_LIMIT = 5;

  localparam logic [6:0] REGISTER_ID = 7'h00;
  localparam logic [6:0] REGISTER_CONTROL = 7'h01;
  localparam logic [6:0] REGISTER_STATUS = 7'h02;
  localparam logic [6:0] REGISTER_LOOP_GAIN = 7'h06;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] ant_clk = 4'b0000;
  logic [3:0] ant_rst_n = 4'b0000;
  logic [7:0] ant_data [4];
  logic [3:0] ant_scan_in = 4'b0000;
  logic [7:0] mac_cfg_data = 8'h00;
  logic       mac_cfg_valid = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] core_scan_in = 8'h00;

`include "drx_bench_dut.svh"

  // clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // the lanes start at different phases, as their radios would
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      ant_data[lane] = 8'h00;
      #(1.3 + 5.1 * lane);
      forever #(LANE_PERIOD_NS / 2.0) ant_clk[lane] = ~ant_clk[lane];
    end
  end

  // checking
  // Failures are counted by kind, so that a flood of one kind cannot hide another.
  // Scan outputs are listed but not failed: they are test outputs, and a chain may end on a flop without reset.
  int  failures [3] = '{0, 0, 0};
  string kinds [3] = '{"control output unknown", "byte unknown while valid", "configuration link"};
  wire [11:0] scan_out = {ant_scan_out, core_scan_out};
  int  scan_unknown [12];
  int  packets = 0;
  int  bytes = 0;
  int  checked = 0;
  bit  checking = 1'b0;
  longint cycle = 0;

  task automatic fail(input int kind, input string reason);
    failures[kind]++;
    if (failures[kind] <= PRINT_LIMIT)
      $display("FAIL: %s: %s at %0.1f ns, core cycle %0d", kinds[kind], reason, $realtime, cycle);
  endtask

  function automatic bit unknown(input logic [7:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic string scan_name(input int index);
    if (index < 8)
      return $sformatf("core_scan_out[%0d]", index);
    return $sformatf("ant%0d_scan_out", index - 8);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked++;
      if (unknown({mac_rx_valid, mac_rx_first, mac_rx_last, mac_cfg_ready}))
        fail(0, $sformatf("valid %b first %b last %b ready %b", mac_rx_valid, mac_rx_first, mac_rx_last, mac_cfg_ready));
      for (int index = 0; index < 12; index++)
        if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1)
          scan_unknown[index]++;
      if (mac_rx_valid === 1'b1 && unknown(mac_rx_data))
        fail(1, $sformatf("%b", mac_rx_data));
      if (mac_rx_valid === 1'b1) begin
        bytes++;
        if (mac_rx_last === 1'b1)
          packets++;
      end
    end
  end

  // configuration link
  task automatic send(input logic [7:0] value);
    int waited = 0;
    mac_cfg_data = value;
    mac_cfg_valid = 1'b1;
    @(posedge core_clk);
    while (mac_cfg_ready !== 1'b1 && waited < READY_TIMEOUT_CYCLES) begin
      waited++;
      @(posedge core_clk);
    end
    if (waited == READY_TIMEOUT_CYCLES)
      fail(2, $sformatf("byte 0x%02h not taken in %0d cycles", value, READY_TIMEOUT_CYCLES));
    #INPUT_DELAY_NS;
    mac_cfg_valid = 1'b0;
    mac_cfg_data = 8'h00;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    send({1'b1, address});
    send(value[15:8]);
    send(value[7:0]);
  endtask

  task automatic read_register(input logic [6:0] address);
    int expected = packets + 1;
    int waited = 0;
    send({1'b0, address});
    while (packets < expected && waited < ANSWER_TIMEOUT_CYCLES) begin
      waited++;
      @(posedge core_clk);
    end
    if (packets < expected)
      fail(2, $sformatf("no answer to the read of 0x%02h", address));
    #INPUT_DELAY_NS;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #INPUT_DELAY_NS;
  endtask

  // sequence
  initial begin
    string summary;
    string problems = "";
    string scan_list = "";
    wait_cycles(RESET_CYCLES);
    ant_rst_n = 4'b1111;
    core_rst_n = 1'b1;
    wait_cycles(SYNC_CYCLES);
    checking = 1'b1;

    wait_cycles(IDLE_CYCLES);
    read_register(REGISTER_ID);
    write_register(REGISTER_LOOP_GAIN, 16'h0864);
    read_register(REGISTER_LOOP_GAIN);
    write_register(REGISTER_CONTROL, 16'h00F1);
    wait_cycles(ACTIVE_CYCLES);
    read_register(REGISTER_STATUS);
    write_register(REGISTER_CONTROL, 16'h00F0);
    wait_cycles(ACTIVE_CYCLES);
    read_register(REGISTER_STATUS);

    summary = $sformatf("%0d core cycles checked after reset, %0d bytes and %0d packets", checked, bytes, packets);
    for (int kind = 0; kind < 3; kind++) begin
      if (failures[kind] > 0)
        problems = {problems, ", ", $sformatf("%s in %0d checks", kinds[kind], failures[kind])};
    end
    for (int index = 0; index < 12; index++) begin
      if (scan_unknown[index] > 0)
        scan_list = {scan_list, ", ", $sformatf("%s in %0d cycles", scan_name(index), scan_unknown[index])};
    end
    if (scan_list == "")
      scan_list = ", none";
    $display("scan outputs unknown, not checked: %s", scan_list.substr(2, scan_list.len() - 1));
    if (problems == "")
      $display("FOURSTATE PASS: mac_rx_valid, mac_rx_first, mac_rx_last and mac_cfg_ready known; %s", summary);
    else
      $display("FOURSTATE FAIL: %s; %s", problems.substr(2, problems.len() - 1), summary);
    $finish;
  end

endmodule
