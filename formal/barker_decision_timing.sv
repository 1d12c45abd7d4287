// a Barker decision leaves the phase loop exactly six cycles after the chip with barker_end that ended
// its symbol, and before the next such chip, given what chip_spacing proves of the chips and the phase
// loop's own assertion that no symbol or winner arrives while the one before is rotated or normalised.
// that assertion is assumed here and not proved.
module barker_decision_timing (
  input wire clk,
  input wire rst_n,
  input wire restart,
  input wire chip_valid,
  input wire barker_end,
  input wire winner_valid
);

  wire barker_last_chip;
  wire symbol_valid;
  wire [19:0] symbol_i;
  wire [19:0] symbol_q;
  wire [1:0] symbol_quadrant;
  wire decision_valid;
  wire decision_barker;
  reg started = 1'b0;
  reg [2:0] since_chip;
  reg [2:0] since_end;
  reg [1:0] since_valid;

  drx_barker_despreader despreader (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .chip_valid(chip_valid),
    .barker_end(barker_end),
    .barker_last_chip(barker_last_chip),
    .symbol_valid(symbol_valid),
    .symbol_i(symbol_i),
    .symbol_q(symbol_q),
    .symbol_quadrant(symbol_quadrant)
  );

  drx_phase_loop loop (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .barker_last_chip(barker_last_chip),
    .barker_valid(symbol_valid),
    .barker_i(symbol_i),
    .barker_q(symbol_q),
    .barker_quadrant(symbol_quadrant),
    .winner_valid(winner_valid),
    .decision_valid(decision_valid),
    .decision_barker(decision_barker)
  );

  always @(posedge clk)
    started <= 1'b1;

  // cycles since the last chip, the last symbol end and the last symbol or winner, each saturating.
  // a restart drops a symbol or winner in flight, so it counts as none.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      since_chip <= 3'd7;
      since_end <= 3'd7;
      since_valid <= 2'd3;
    end else begin
      since_chip <= chip_valid ? 3'd1 : (since_chip == 3'd7 ? 3'd7 : since_chip + 3'd1);
      since_end <= (chip_valid && barker_end) ? 3'd1 : (since_end == 3'd7 ? 3'd7 : since_end + 3'd1);
      if ((symbol_valid || winner_valid) && !restart)
        since_valid <= 2'd1;
      else if (restart || since_valid == 2'd2)
        since_valid <= 2'd3;
      else if (since_valid != 2'd3)
        since_valid <= since_valid + 2'd1;
    end

  always @* begin
    if (!started)
      assume (!rst_n);
    if (chip_valid)
      assume (since_chip == 3'd7);
    if (symbol_valid || winner_valid)
      assume (since_valid == 2'd3);
    if (started && rst_n && decision_valid && decision_barker)
      assert (since_end == 3'd6);
  end

endmodule
