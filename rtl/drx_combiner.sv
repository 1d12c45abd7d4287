module drx_combiner (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart,
  input  logic [3:0]             branch_enable,
  input  logic [3:0]             reader_hold,
  input  logic [3:0]             lane_reset,

  input  logic [3:0]             finished,
  input  logic [3:0][8:0]        end_chip,
  input  logic [3:0][15:0]       decisions,
  input  logic [3:0][4:0]        decision_count,
  input  logic [3:0][8:0]        write_pointer,
  input  logic [3:0]             ready,
  input  logic [3:0]             gain_valid,
  input  logic [3:0][13:0]       weighted_i,
  input  logic [3:0][13:0]       weighted_q,

  output logic                   chip_strobe,
  output logic                   gain_strobe,
  output logic                   tracking,
  output logic                   align_load,
  output logic [3:0]             align_member,
  output logic [3:0][8:0]        align_chip,
  output logic [3:0][6:0]        align_deskew,

  output logic                   chip_valid,
  output logic signed [15:0]     chip_i,
  output logic signed [15:0]     chip_q,
  output logic                   barker_end,
  output logic                   locked,
  output logic [3:0]             branches_combined
);

  // six symbols of 137.5 cycles
  localparam int ALIGN_WAIT = 825;
  localparam int LAGS = 11;
  localparam int MINIMUM_SCORE = 6;
  localparam int MAXIMUM_DESKEW = 63;
  // strobe to the sum, two cycles after the rotators write their weighted chips
  localparam int WEIGHT_LATENCY = 23;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_MATCH,
    STATE_RESOLVE,
    STATE_ALIGNED,
    STATE_LATCH,
    STATE_LOCKED
  } state_t;

  state_t                 state;
  logic [3:0]             eligible;
  logic [3:0]             candidates;
  logic [1:0]             first_branch;
  logic [1:0]             candidate_low;
  logic [9:0]             timer;
  logic [3:0]             members;
  logic [1:0]             anchor;
  logic [3:0][15:0]       snapshot_bits;
  logic [3:0][4:0]        snapshot_count;
  logic [3:0][8:0]        snapshot_age;
  logic [3:0][8:0]        snapshot_pointer;
  logic [3:0]             lag_index;
  logic [1:0]             match_branch;
  logic                   score_valid;
  logic [3:0]             score_lag;
  logic [1:0]             score_branch;
  logic signed [4:0]      score;
  logic [3:0]             agreements;
  logic [3:0]             disagreements;
  logic signed [4:0]      best_score [4];
  logic [3:0]             best_lag [4];
  logic [4:0]             resolve_step;
  logic [1:0]             resolve_branch;
  logic                   resolve_anchor;
  logic [10:0]            resolve_deskew;
  logic signed [10:0]     offset;
  logic signed [10:0]     offset_minimum;
  logic signed [4:0]      score_registered;
  logic [10:0]            compare_both;
  logic [10:0]            compare_differ;
  logic [10:0]            match_both;
  logic [10:0]            match_differ;
  logic                   match_valid;
  logic [3:0]             match_lag;
  logic [1:0]             match_branch_registered;
  logic [10:0]            residue;

  assign eligible = branch_enable & ~reader_hold & ~lane_reset;
  assign candidates = finished & eligible;

  always_comb begin
    candidate_low = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (candidates[b]) begin
        candidate_low = 2'(b);
      end
    end
  end

  function automatic logic [15:0] valid_mask(input logic [4:0] count);
    valid_mask = (count >= 5'd16) ? 16'hFFFF : 16'((17'd1 << count) - 17'd1);
  endfunction

  // decisions are matched against the first branch to finish, and the latest branch follows from the offsets
  // eleven symbols of the anchor and of one branch at one lag
  always_comb begin
    logic [15:0] anchor_bits;
    logic [15:0] anchor_mask;
    logic [15:0] bits;
    logic [15:0] mask;
    logic [3:0]  anchor_shift;
    logic [3:0]  branch_shift;
    anchor_bits = snapshot_bits[anchor];
    anchor_mask = valid_mask(snapshot_count[anchor]);
    bits = snapshot_bits[match_branch];
    mask = valid_mask(snapshot_count[match_branch]);
    anchor_shift = (lag_index < 4'd5) ? (4'd5 - lag_index) : 4'd0;
    branch_shift = (lag_index > 4'd5) ? (lag_index - 4'd5) : 4'd0;
    compare_both = 11'(anchor_mask >> anchor_shift) & 11'(mask >> branch_shift);
    compare_differ = 11'(anchor_bits >> anchor_shift) ^ 11'(bits >> branch_shift);
  end

  // agreements less disagreements
  always_comb begin
    agreements = '0;
    disagreements = '0;
    for (int j = 0; j < 11; j++) begin
      agreements = agreements + 4'(match_both[j] && !match_differ[j]);
      disagreements = disagreements + 4'(match_both[j] && match_differ[j]);
    end
    score = 5'(agreements) - 5'(disagreements);
  end

  function automatic logic signed [10:0] eleven_times(input logic [3:0] index);
    case (index)
      4'd0: eleven_times = -11'sd55;
      4'd1: eleven_times = -11'sd44;
      4'd2: eleven_times = -11'sd33;
      4'd3: eleven_times = -11'sd22;
      4'd4: eleven_times = -11'sd11;
      4'd5: eleven_times = 11'sd0;
      4'd6: eleven_times = 11'sd11;
      4'd7: eleven_times = 11'sd22;
      4'd8: eleven_times = 11'sd33;
      4'd9: eleven_times = 11'sd44;
      default: eleven_times = 11'sd55;
    endcase
  endfunction

  assign resolve_branch = resolve_step[1:0];
  assign resolve_anchor = resolve_branch == anchor;
  // the offset is formed again in each pass, from inputs that stay put once the scores are in
  assign offset = 11'(snapshot_age[resolve_branch]) + eleven_times(resolve_anchor ? 4'd5 : best_lag[resolve_branch]);
  assign resolve_deskew = 11'(offset - offset_minimum);

  // chip strobe
  logic                   strobing;
  logic                   fire;
  logic [3:0]             strobe_timer;
  logic [3:0]             position;
  logic                   symbol_end;
  logic [WEIGHT_LATENCY-1:0] pending_valid;
  logic [WEIGHT_LATENCY-1:0] pending_end;

  assign strobing = (state == STATE_ALIGNED) || (state == STATE_LATCH) || (state == STATE_LOCKED);
  assign fire = strobing && !restart && (strobe_timer >= 4'd11) && (&(ready | ~members));
  assign symbol_end = position == 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      first_branch <= '0;
      timer <= '0;
      members <= '0;
      anchor <= '0;
      snapshot_bits <= '0;
      snapshot_count <= '0;
      snapshot_age <= '0;
      snapshot_pointer <= '0;
      lag_index <= '0;
      match_branch <= '0;
      resolve_step <= '0;
      offset_minimum <= '0;
      residue <= '0;
      align_load <= 1'b0;
      align_member <= '0;
      align_chip <= '0;
      align_deskew <= '0;
      for (int b = 0; b < 4; b++) begin
        best_score[b] <= '0;
        best_lag[b] <= '0;
      end
      chip_strobe <= 1'b0;
      gain_strobe <= 1'b0;
      strobe_timer <= '0;
      position <= '0;
    end else begin
      align_load <= 1'b0;
      chip_strobe <= fire;
      gain_strobe <= fire && symbol_end && (state == STATE_ALIGNED);

      if (fire) begin
        strobe_timer <= '0;
        position <= symbol_end ? 4'd0 : position + 4'd1;
      end else if (strobe_timer != 4'hF) begin
        strobe_timer <= strobe_timer + 4'd1;
      end

      if (strobing) begin
        members <= members & eligible;
      end

      if (restart) begin
        state <= STATE_IDLE;
        members <= '0;
      end else begin
        case (state)
          STATE_IDLE: begin
            members <= '0;
            if (|candidates) begin
              state <= STATE_WAIT;
              first_branch <= candidate_low;
              timer <= '0;
            end
          end

          STATE_WAIT: begin
            timer <= timer + 10'd1;
            if (timer == 10'(ALIGN_WAIT - 1)) begin
              if (candidates == 4'd0) begin
                state <= STATE_IDLE;
              end else begin
                state <= STATE_MATCH;
              end
              members <= candidates;
              anchor <= candidates[first_branch] ? first_branch : candidate_low;
              lag_index <= '0;
              match_branch <= '0;
              for (int b = 0; b < 4; b++) begin
                snapshot_bits[b] <= decisions[b];
                snapshot_count[b] <= decision_count[b];
                snapshot_age[b] <= write_pointer[b] - end_chip[b];
                snapshot_pointer[b] <= write_pointer[b];
                best_score[b] <= -5'sd16;
                best_lag[b] <= 4'd5;
              end
            end
          end

          // one branch and one lag a cycle
          STATE_MATCH: begin
            match_branch <= match_branch + 2'd1;
            if (match_branch == 2'd3) begin
              lag_index <= lag_index + 4'd1;
              if (lag_index == 4'(LAGS - 1)) begin
                state <= STATE_RESOLVE;
                resolve_step <= '0;
              end
            end
          end

          // one branch a cycle: score checks, the least offset, then deskews and read chips
          STATE_RESOLVE: begin
            resolve_step <= resolve_step + 5'd1;
            if (resolve_step == 5'd1) begin
              offset_minimum <= 11'sd1023;
            end
            if (resolve_step[4:2] == 3'd1) begin
              if (!resolve_anchor && (best_score[resolve_branch] < $signed(5'(MINIMUM_SCORE)))) begin
                members[resolve_branch] <= 1'b0;
              end
            end
            if ((resolve_step[4:2] == 3'd2) && members[resolve_branch] && (offset < offset_minimum)) begin
              offset_minimum <= offset;
            end
            if (resolve_step[4:2] == 3'd3) begin
              if (resolve_deskew > 11'(MAXIMUM_DESKEW)) begin
                members[resolve_branch] <= 1'b0;
              end
              align_chip[resolve_branch] <= snapshot_pointer[resolve_branch] - 9'd3 - resolve_deskew[8:0];
              align_deskew[resolve_branch] <= resolve_deskew[6:0];
            end
            if (resolve_step == 5'd16) begin
              residue <= 11'(offset_minimum + 11'sd52);
            end
            if (resolve_step == 5'd17) begin
              if (residue >= 11'd44) begin
                residue <= residue - 11'd44;
                resolve_step <= 5'd17;
              end else if (residue >= 11'd11) begin
                residue <= residue - 11'd11;
                resolve_step <= 5'd17;
              end
            end
            if (resolve_step == 5'd18) begin
              if (members == 4'd0) begin
                state <= STATE_IDLE;
              end else begin
                state <= STATE_ALIGNED;
                align_load <= 1'b1;
                align_member <= members;
                position <= residue[3:0];
                // let the readers settle on their new chips before the first strobe
                strobe_timer <= 4'd8;
              end
            end
          end

          STATE_ALIGNED: begin
            if (fire && symbol_end) begin
              state <= STATE_LATCH;
            end
          end

          STATE_LATCH: begin
            if (&(gain_valid | ~members)) begin
              state <= STATE_LOCKED;
            end
          end

          default: begin
          end
        endcase
      end

      if (score_valid && (score_registered > best_score[score_branch])) begin
        best_score[score_branch] <= score_registered;
        best_lag[score_branch] <= score_lag;
      end
    end
  end

  // score pipeline register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_both <= '0;
      match_differ <= '0;
      match_valid <= 1'b0;
      match_lag <= '0;
      match_branch_registered <= '0;
      score_registered <= '0;
      score_valid <= 1'b0;
      score_lag <= '0;
      score_branch <= '0;
    end else begin
      match_both <= compare_both;
      match_differ <= compare_differ;
      match_valid <= (state == STATE_MATCH) && !restart;
      match_lag <= lag_index;
      match_branch_registered <= match_branch;
      score_registered <= score;
      score_valid <= match_valid;
      score_lag <= match_lag;
      score_branch <= match_branch_registered;
    end
  end

  // weighted chips registered where they enter
  // the rotators sit beside their macros at both sides of the die, and the wire from them, the combine mask
  // and the sum did not fit one core cycle together (-0.236 ns at the eighth pass).
  logic [3:0][13:0]   entry_i;
  logic [3:0][13:0]   entry_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_i <= '0;
      entry_q <= '0;
    end else begin
      entry_i <= weighted_i;
      entry_q <= weighted_q;
    end
  end

  // a rotator gives a weight of zero to a branch that is not combined, so the sum takes no mask
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int b = 0; b < 4; b++) begin
      sum_i = sum_i + 16'($signed(entry_i[b]));
      sum_q = sum_q + 16'($signed(entry_q[b]));
    end
  end

  // output register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_end <= '0;
      chip_valid <= 1'b0;
      chip_i <= '0;
      chip_q <= '0;
      barker_end <= 1'b0;
    end else begin
      if (restart) begin
        pending_valid <= '0;
        pending_end <= '0;
      end else begin
        pending_valid <= {pending_valid[WEIGHT_LATENCY-2:0], fire && (state == STATE_LOCKED)};
        pending_end <= {pending_end[WEIGHT_LATENCY-2:0], fire && symbol_end};
      end
      chip_valid <= pending_valid[WEIGHT_LATENCY-1] && !restart;
      barker_end <= pending_valid[WEIGHT_LATENCY-1] && pending_end[WEIGHT_LATENCY-1] && !restart;
      if (pending_valid[WEIGHT_LATENCY-1]) begin
        chip_i <= sum_i;
        chip_q <= sum_q;
      end
    end
  end

  assign tracking = state == STATE_LOCKED;
  assign locked = state == STATE_LOCKED;
  assign branches_combined = locked ? members : 4'd0;

endmodule
