// the combiner gives one gain strobe between restarts, never in the cycle after a restart cycle
module gain_strobe_once (
  input wire clk,
  input wire rst_n,
  input wire restart
);

  localparam [2:0] STATE_LATCH = 3'd5;
  localparam [2:0] STATE_LOCKED = 3'd6;

  wire gain_strobe;
  wire [2:0] state;
  reg started = 1'b0;
  reg restart_before;
  reg strobed;

  drx_combiner combiner (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .gain_strobe(gain_strobe),
    .state(state)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      restart_before <= 1'b1;
      strobed <= 1'b0;
    end else begin
      restart_before <= restart;
      strobed <= !restart && (strobed || gain_strobe);
    end

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n) begin
      assert (!(gain_strobe && (restart_before || strobed)));
      // the states that hold between a strobe and the next restart
      assert (!gain_strobe || state == STATE_LATCH);
      assert (!strobed || state == STATE_LATCH || state == STATE_LOCKED);
    end
  end

endmodule
