// the phase loop without the restart term of rotate_valid gives the same outputs as the original,
// given what restart_width and valid_after_restart prove of its inputs
module phase_loop_restart (
  input wire clk,
  input wire rst_n,
  input wire restart,
  input wire barker_valid,
  input wire winner_valid
);

  wire trigger;
  reg started = 1'b0;
  reg restart_before;
  reg restart_rose;

  phase_loop_miter miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_restart(restart),
    .in_barker_valid(barker_valid),
    .in_winner_valid(winner_valid),
    .trigger(trigger)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart_before <= 1'b1;
      restart_rose <= 1'b0;
    end else begin
      restart_before <= restart;
      restart_rose <= restart && !restart_before;
    end

  always @* begin
    if (!started)
      assume (!rst_n);
    if (restart_rose)
      assume (restart);
    if (restart_before)
      assume (!barker_valid && !winner_valid);
    if (started)
      assert (!trigger);
  end

endmodule
