module drx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic released
);

  logic first_stage;
  logic second_stage;

  // release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // bypass in test mode so that a shifted zero never resets the domain
  assign rst_n_sync = test_mode ? rst_n : second_stage;

  // release as a level for logic
  // taken from the second stage itself, ahead of the domain's reset tree, because logic fed from
  // the far end of that tree missed setup by several nanoseconds.
  assign released = second_stage;

endmodule
