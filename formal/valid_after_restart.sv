// the Barker symbol and the CCK winner never arrive in the cycle after a restart cycle
module valid_after_restart (
  input wire clk,
  input wire rst_n,
  input wire restart
);

  wire symbol_valid;
  wire winner_valid;
  reg started = 1'b0;
  reg restart_before;

  drx_barker_despreader despreader (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .symbol_valid(symbol_valid)
  );

  drx_max_search search (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .winner_valid(winner_valid)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      restart_before <= 1'b1;
    else
      restart_before <= restart;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n && restart_before)
      assert (!symbol_valid && !winner_valid);
  end

endmodule
