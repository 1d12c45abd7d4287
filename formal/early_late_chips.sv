// the early-late loop whose chip count has no reset gives the same outputs as the original, from any
// count at power-up, given what search_clear_reset proves of its search clear
module early_late_chips (
  input wire clk,
  input wire rst_n,
  input wire search_clear
);

  wire trigger;
  wire gold_phase_early;
  wire gold_phase_late;
  wire gate_phase_early;
  wire gate_phase_late;
  reg started = 1'b0;
  reg reset_before;

  early_late_miter miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_search_clear(search_clear),
    .gold_phase_early(gold_phase_early),
    .gold_phase_late(gold_phase_late),
    .gate_phase_early(gate_phase_early),
    .gate_phase_late(gate_phase_late),
    .trigger(trigger)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_before <= 1'b1;
    else
      reset_before <= 1'b0;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (!rst_n || reset_before)
      assume (search_clear);
    if (started)
      assert (gold_phase_early == gate_phase_early && gold_phase_late == gate_phase_late);
    // every register, the chip count included, agrees from the first clock edge after a reset
    if (started && rst_n && !reset_before)
      assert (!trigger);
  end

endmodule
