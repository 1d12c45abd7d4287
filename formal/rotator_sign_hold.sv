// the rotator whose last_positive bit 0 is inverted after its chip_valid mux gives the same outputs as
// the original, given what barker_decision_timing proves of the decisions: a Barker decision comes
// exactly six cycles after a chip with barker_end and before the next one. every register of both
// copies but last_positive is a miter output, so the trigger compares them all.
module rotator_sign_hold (
  input wire clk,
  input wire rst_n,
  input wire chip_valid,
  input wire barker_end,
  input wire decision_valid,
  input wire decision_barker
);

  wire trigger;
  wire [1:0] gold_last_positive;
  wire [1:0] gate_last_positive;
  reg started = 1'b0;
  reg [2:0] since_end;
  reg toggled;

  rotator_sign_miter miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_chip_valid(chip_valid),
    .in_barker_end(barker_end),
    .in_decision_valid(decision_valid),
    .in_decision_barker(decision_barker),
    .gold_last_positive(gold_last_positive),
    .gate_last_positive(gate_last_positive),
    .trigger(trigger)
  );

  always @(posedge clk)
    started <= 1'b1;

  // cycles since the last symbol end, up to 7, and whether the mutant's bit is inverted
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      since_end <= 3'd7;
      toggled <= 1'b0;
    end else begin
      if (chip_valid && barker_end)
        since_end <= 3'd1;
      else if (since_end != 3'd7)
        since_end <= since_end + 3'd1;
      toggled <= (chip_valid && barker_end) || !toggled;
    end

  always @* begin
    if (!started)
      assume (!rst_n);
    if (decision_valid && decision_barker)
      assume (since_end == 3'd6);
    if (started) begin
      assert (!trigger);
      assert (gate_last_positive == (gold_last_positive ^ {1'b0, toggled}));
      // the mutant's bit is inverted at odd distances from the last symbol end
      assert (since_end == 3'd7 || toggled == since_end[0]);
    end
  end

endmodule
