// the combiner that loads best_lag on every wait cycle but the last gives the same outputs as the
// original, under any inputs. every register of both copies but best_lag is a miter output, so the
// trigger compares them all, and the two best_lag values are compared apart.
module combiner_lag_wait (
  input wire clk,
  input wire rst_n,
  input wire restart,
  input wire [3:0] branch_enable,
  input wire [3:0] reader_hold,
  input wire [3:0] lane_reset,
  input wire [3:0] finished,
  input wire [35:0] end_chip,
  input wire [63:0] decisions,
  input wire [19:0] decision_count,
  input wire [35:0] write_pointer,
  input wire [3:0] ready,
  input wire [3:0] gain_valid,
  input wire [55:0] weighted_i,
  input wire [55:0] weighted_q
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WAIT = 3'd1;
  localparam [2:0] STATE_MATCH = 3'd2;
  localparam [2:0] STATE_RESOLVE = 3'd3;
  localparam [9:0] WAIT_LAST = 10'd824;

  wire trigger;
  wire [2:0] state;
  wire [9:0] timer;
  wire match_valid;
  wire score_valid;
  wire [15:0] gold_best_lag;
  wire [15:0] gate_best_lag;
  reg started = 1'b0;

  combiner_miter miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_restart(restart),
    .in_branch_enable(branch_enable),
    .in_reader_hold(reader_hold),
    .in_lane_reset(lane_reset),
    .in_finished(finished),
    .in_end_chip(end_chip),
    .in_decisions(decisions),
    .in_decision_count(decision_count),
    .in_write_pointer(write_pointer),
    .in_ready(ready),
    .in_gain_valid(gain_valid),
    .in_weighted_i(weighted_i),
    .in_weighted_q(weighted_q),
    .gold_state(state),
    .gold_timer(timer),
    .gold_match_valid(match_valid),
    .gold_score_valid(score_valid),
    .gold_best_lag(gold_best_lag),
    .gate_best_lag(gate_best_lag),
    .trigger(trigger)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (!trigger);
      // the copies differ in best_lag only while idle or waiting, and the mutant holds the centre lag
      // from the second wait cycle on
      assert (state == STATE_IDLE || state == STATE_WAIT || gold_best_lag == gate_best_lag);
      assert (state != STATE_WAIT || timer <= WAIT_LAST);
      assert (state != STATE_WAIT || timer == 10'd0 || gate_best_lag == {4{4'd5}});
      // no score reaches best_lag during the wait
      assert (!match_valid || state == STATE_MATCH || state == STATE_RESOLVE);
      assert (!score_valid || state == STATE_MATCH || state == STATE_RESOLVE || state == STATE_IDLE);
    end
  end

endmodule
