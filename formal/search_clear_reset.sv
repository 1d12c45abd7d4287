// a branch reader's search clear is high through its reset and at the first clock edge after it
module search_clear_reset (
  input wire clk,
  input wire rst_n
);

  wire search_clear;
  reg started = 1'b0;
  reg reset_before;

  drx_branch_reader reader (
    .clk(clk),
    .rst_n(rst_n),
    .search_clear(search_clear)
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
    if (started && (!rst_n || reset_before))
      assert (search_clear);
  end

endmodule
