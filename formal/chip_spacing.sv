// the combiner's chips are at least seven cycles apart
module chip_spacing (
  input wire clk,
  input wire rst_n
);

  wire chip_valid;
  reg started = 1'b0;
  reg [2:0] since_chip;

  drx_combiner combiner (
    .clk(clk),
    .rst_n(rst_n),
    .chip_valid(chip_valid)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      since_chip <= 3'd7;
    else
      since_chip <= chip_valid ? 3'd1 : (since_chip == 3'd7 ? 3'd7 : since_chip + 3'd1);

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n && chip_valid)
      assert (since_chip == 3'd7);
  end

endmodule
