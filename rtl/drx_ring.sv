module drx_ring (
  input  logic        lane_clk,
  input  logic        wr_en01,
  input  logic        wr_en23,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [8:0]  wr_ptr_gray,
  input  logic        lane_in_reset,
  input  logic        overrun,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic [8:0]  rd_ptr,
  output logic [63:0] rd_data,
  output logic [8:0]  wr_ptr,
  output logic        lane_reset,
  output logic        lane_overrun,
  output logic [8:0]  rd_ptr_gray,
  output logic        caught_up
);

  logic [31:0] ram01_data;
  logic [31:0] ram23_data;
  logic [8:0]  write_pointer_gray;
  logic [8:0]  write_pointer;
  logic [8:0]  follower;
  logic [8:0]  follower_next;
  logic [8:0]  rd_ptr_gray_next;
  logic [8:0]  rd_ptr_gray_change;
  logic [8:0]  distance;
  logic        jump;
  logic        follower_moved;
  logic [2:0]  clear_wait;
  logic        pointer_hold;

  // macros
  drx_sram_2p u_ram01 (
    .write_clk(lane_clk),
    .write_enable(wr_en01),
    .write_address(wr_addr),
    .write_data(wr_data),
    .read_clk(clk),
    .read_enable(rd_en),
    .read_address(rd_addr),
    .read_data(ram01_data),
    .test_mode(test_mode)
  );

  drx_sram_2p u_ram23 (
    .write_clk(lane_clk),
    .write_enable(wr_en23),
    .write_address(wr_addr),
    .write_data(wr_data),
    .read_clk(clk),
    .read_enable(rd_en),
    .read_address(rd_addr),
    .read_data(ram23_data),
    .test_mode(test_mode)
  );

  // no enable or reset in front of the read-data flops, because the macro
  // output arrives about 5.3 ns into the 7.27 ns period at the slow corner
  always_ff @(posedge clk) begin
    rd_data <= {ram23_data, ram01_data};
  end

  // write pointer
  drx_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_ptr_gray),
    .q(write_pointer_gray)
  );

  // gray decode
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_pointer[i] = ^(write_pointer_gray >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 9'd0;
    end else begin
      wr_ptr <= write_pointer;
    end
  end

  // lane state, counted as in reset until it has crossed
  drx_sync #(.RESET_VALUE(1'b1)) u_lane_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(lane_in_reset),
    .q(lane_reset)
  );

  drx_sync u_overrun_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(overrun),
    .q(lane_overrun)
  );

  // read pointer follower
  assign distance = rd_ptr - follower;
  assign jump = distance != 9'd0 && distance != 9'd1 && distance != 9'h1ff;

  always_comb begin
    if (distance == 9'd0) begin
      follower_next = follower;
    end else if (distance[8]) begin
      follower_next = follower - 9'd1;
    end else begin
      follower_next = follower + 9'd1;
    end
  end

  assign rd_ptr_gray_next = follower_next ^ (follower_next >> 1);

  // read pointer clear
  // the Gray register and its follower keep their value through a core reset and are cleared
  // on the eighth ring clock after the release, at least 58 ns later. A lane whose clock runs has
  // taken caught_up low by then (5 ns crossing, two 22.7 ns stages), and a lane whose gate closed
  // first restarts its three-cycle wait when receive is turned on again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait <= 3'd7;
      pointer_hold <= 1'b1;
    end else begin
      if (clear_wait != 3'd0) begin
        clear_wait <= clear_wait - 3'd1;
      end
      pointer_hold <= clear_wait != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!pointer_hold) begin
      follower <= follower_next;
      rd_ptr_gray <= rd_ptr_gray_next;
    end else if (clear_wait == 3'd0) begin
      follower <= 9'd0;
      rd_ptr_gray <= 9'd0;
    end
  end

  // caught_up waits for the follower's first step after the clear, because a
  // reader that has not yet repositioned holds a pointer that means nothing to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follower_moved <= 1'b0;
      caught_up <= 1'b0;
    end else begin
      follower_moved <= !lane_reset && !pointer_hold && (follower_moved || distance != 9'd0);
      if (lane_reset || jump) begin
        caught_up <= 1'b0;
      end else if (follower_moved && distance == 9'd0) begin
        caught_up <= 1'b1;
      end
    end
  end

  // gray step check
  assign rd_ptr_gray_change = rd_ptr_gray_next ^ rd_ptr_gray;

  rd_ptr_gray_step: assert property (@(posedge clk) disable iff (pointer_hold)
    (rd_ptr_gray_change & (rd_ptr_gray_change - 9'd1)) == 9'd0);

endmodule
