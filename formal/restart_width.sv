// restart, as the units on the gated core clock sample it, stays high for the gated edge after the one
// that first sees it rise
module restart_width (
  input wire clk,
  input wire rst_n,
  input wire rx_enable,
  input wire frame_active,
  input wire frame_done,
  input wire [3:0] branches_combined,
  input wire locked
);

  wire restart;
  wire core_gate_enable;
  reg started = 1'b0;
  reg sampled;
  reg rose;

  drx_rx_control control (
    .clk(clk),
    .rst_n(rst_n),
    .rx_enable(rx_enable),
    .frame_active(frame_active),
    .frame_done(frame_done),
    .branches_combined(branches_combined),
    .locked(locked),
    .core_gate_enable(core_gate_enable),
    .rx_on(),
    .restart(restart),
    .abort()
  );

  always @(posedge clk)
    started <= 1'b1;

  // the gate latches its enable while the clock is low, so the gated clock rises where the enable
  // register was high in the cycle before
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sampled <= 1'b1;
      rose <= 1'b0;
    end else if (core_gate_enable) begin
      sampled <= restart;
      rose <= restart && !sampled;
    end

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n && core_gate_enable && rose)
      assert (restart);
  end

endmodule
