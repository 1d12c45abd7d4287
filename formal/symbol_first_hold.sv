// the matched filter whose symbol_first is forced to 0 outside symbol step 1 gives the same outputs as
// the original, under any inputs. every register of both copies is a miter output, so the trigger
// compares them all.
module symbol_first_hold (
  input wire clk,
  input wire rst_n,
  input wire search_clear,
  input wire aligned,
  input wire [15:0] search_threshold,
  input wire look_valid,
  input wire look_first,
  input wire look_last,
  input wire look_latch,
  input wire [63:0] look_data,
  input wire [8:0] look_chip
);

  wire trigger;
  wire symbol_run;
  wire [3:0] symbol_step;
  wire symbol_first;
  reg started = 1'b0;

  barker_mf_miter miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_search_clear(search_clear),
    .in_aligned(aligned),
    .in_search_threshold(search_threshold),
    .in_look_valid(look_valid),
    .in_look_first(look_first),
    .in_look_last(look_last),
    .in_look_latch(look_latch),
    .in_look_data(look_data),
    .in_look_chip(look_chip),
    .gold_symbol_run(symbol_run),
    .gold_symbol_step(symbol_step),
    .gold_symbol_first(symbol_first),
    .trigger(trigger)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (!trigger);
      // a first symbol ends its run at step 1, so later steps see symbol_first low
      assert (!symbol_run || symbol_step == 4'd1 || !symbol_first);
    end
  end

endmodule
