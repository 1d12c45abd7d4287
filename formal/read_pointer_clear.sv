// the read pointer's Gray register changes in more than one bit only after caught_up has been low for
// seven core cycles (50.9 ns), which covers the 5 ns crossing and both lane synchronizer stages (2 x 22.7 ns)
module read_pointer_clear (
  input wire clk,
  input wire rst_n
);

  localparam LOW_CYCLES = 7;

  wire [8:0] rd_ptr_gray;
  wire caught_up;
  wire [8:0] change;
  reg started = 1'b0;
  reg [8:0] gray_before;
  reg [LOW_CYCLES-1:0] caught_up_before = {LOW_CYCLES{1'b0}};

  drx_ring ring (
    .lane_clk(clk),
    .clk(clk),
    .rst_n(rst_n),
    .rd_ptr_gray(rd_ptr_gray),
    .caught_up(caught_up)
  );

  always @(posedge clk) begin
    started <= 1'b1;
    gray_before <= rd_ptr_gray;
    caught_up_before <= {caught_up_before[LOW_CYCLES-2:0], caught_up};
  end

  assign change = rd_ptr_gray ^ gray_before;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started && (change & (change - 9'd1)) != 9'd0)
      assert (!caught_up && caught_up_before == {LOW_CYCLES{1'b0}});
  end

endmodule
