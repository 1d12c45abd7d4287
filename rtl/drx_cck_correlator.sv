module drx_cck_correlator #(
  parameter int CODEWORDS_PER_CORRELATOR = 8,
  parameter int FIRST_CODEWORD = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     restart,
  input  logic                     chip_valid,
  input  logic signed [15:0]       chip_i,
  input  logic signed [15:0]       chip_q,
  input  logic                     cck_active,
  input  logic [2:0]               cck_chip_index,
  output logic                     result_valid,
  output logic                     result_first,
  output logic                     result_last,
  output logic [5:0]               result_codeword,
  output logic signed [18:0]       result_i,
  output logic signed [18:0]       result_q,
  output logic signed [18:0]       result_delayed_i,
  output logic signed [18:0]       result_delayed_q
);

  localparam int COUNT = CODEWORDS_PER_CORRELATOR;
  localparam int STEP_WIDTH = $clog2(COUNT);

  logic                    chip_valid_local;
  logic signed [15:0]      chip_i_local;
  logic signed [15:0]      chip_q_local;
  logic                    cck_active_local;
  logic [2:0]              cck_chip_index_local;
  logic                    restart_local;
  logic                    restart_any;

  logic [2:0]              hold_index;
  logic                    busy;
  logic [STEP_WIDTH-1:0]   step;
  logic [STEP_WIDTH-1:0]   position;
  logic [COUNT-1:0][18:0]  ring_i;
  logic [COUNT-1:0][18:0]  ring_q;

  logic                    update;
  logic                    last_step;
  logic                    last_position;
  logic [2:0]              chip_index;
  logic [5:0]              codeword;
  logic [1:0]              chip_phase;
  logic signed [15:0]      term_i;
  logic signed [15:0]      term_q;
  logic signed [15:0]      term_i_held;
  logic signed [15:0]      term_q_held;
  logic                    clear_held;
  logic signed [18:0]      base_i;
  logic signed [18:0]      base_q;
  logic                    sum_valid;
  logic                    sum_first;
  logic                    sum_last;
  logic [5:0]              sum_codeword;

  // input stage
  // each correlator takes the combined chip and the chip index into registers
  // of its own, one cycle after the combiner, because the broadcast across the
  // CCK bank and the accumulation did not fit one core cycle. a restart in
  // either cycle clears the burst. the keep attribute stops synthesis from
  // merging the eight correlators' equal copies back into one register.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid_local <= 1'b0;
      cck_active_local <= 1'b0;
      cck_chip_index_local <= '0;
      restart_local <= 1'b0;
    end else begin
      chip_valid_local <= chip_valid && !restart;
      cck_active_local <= cck_active;
      cck_chip_index_local <= cck_chip_index;
      restart_local <= restart;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    chip_i_local <= chip_i;
    chip_q_local <= chip_q;
  end

  assign restart_any = restart || restart_local;

  // codeword at the ring head
  // the ring turns every cycle, so position follows the head and the
  // accumulators need no hold path. a burst starts at whatever codeword is at
  // the head when the chip arrives. both phases are formed ahead of
  // the chip strobe, which only picks one, to keep the adder path short.
  assign update = cck_active_local && (chip_valid_local || busy);
  assign last_step = (step == STEP_WIDTH'(COUNT - 1));
  assign last_position = (position == STEP_WIDTH'(COUNT - 1));
  assign chip_index = chip_valid_local ? cck_chip_index_local : hold_index;
  assign codeword = 6'(FIRST_CODEWORD) + 6'(position);
  assign chip_phase = chip_valid_local ? codeword_phase(cck_chip_index_local, codeword) : codeword_phase(hold_index, codeword);

  // phase of codeword chip n in quarter turns, with p1 = 0
  function automatic logic [1:0] codeword_phase(input logic [2:0] n, input logic [5:0] index);
    case (n)
      3'd0: codeword_phase = index[5:4] + index[3:2] + index[1:0];
      3'd1: codeword_phase = index[3:2] + index[1:0];
      3'd2: codeword_phase = index[5:4] + index[1:0];
      3'd3: codeword_phase = index[1:0] + 2'd2;
      3'd4: codeword_phase = index[5:4] + index[3:2];
      3'd5: codeword_phase = index[3:2];
      3'd6: codeword_phase = index[5:4] + 2'd2;
      default: codeword_phase = 2'd0;
    endcase
  endfunction

  // chip times conj(codeword chip)
  // negation is one's complement, so a term always fits 16 bits. the error
  // of one LSB on a negated chip is far below the chip noise. a cycle without
  // an update adds zero.
  always_comb begin
    term_i = '0;
    term_q = '0;
    if (update)
      case (chip_phase)
        2'd0: begin
          term_i = chip_i_local;
          term_q = chip_q_local;
        end
        2'd1: begin
          term_i = chip_q_local;
          term_q = ~chip_i_local;
        end
        2'd2: begin
          term_i = ~chip_i_local;
          term_q = ~chip_q_local;
        end
        default: begin
          term_i = ~chip_q_local;
          term_q = chip_i_local;
        end
      endcase
  end

  // term register
  // the term of the head codeword is added one cycle later, when that
  // codeword's accumulator has moved from the head to the tail. the
  // correlation path from the codeword index through the term select and the
  // 19-bit sum missed setup by 0.46 ns at the ninth pass, with the bank spread
  // over 1 mm, so it is split here at the cost of one loop cycle.
  always_ff @(posedge clk) begin
    term_i_held <= term_i;
    term_q_held <= term_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear_held <= 1'b0;
    else
      clear_held <= update && (chip_index == 3'd0);
  end

  assign base_i = clear_held ? 19'sd0 : $signed(ring_i[COUNT-1]);
  assign base_q = clear_held ? 19'sd0 : $signed(ring_q[COUNT-1]);

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_index <= '0;
      busy <= 1'b0;
      step <= '0;
      position <= '0;
    end else begin
      position <= last_position ? '0 : position + 1'b1;
      if (restart_any) begin
        busy <= 1'b0;
        step <= '0;
      end else begin
        if (chip_valid_local)
          hold_index <= cck_chip_index_local;
        if (update) begin
          busy <= !last_step;
          step <= last_step ? '0 : step + 1'b1;
        end
      end
    end
  end

  // accumulator ring
  // the head passes to the tail unchanged, and the tail takes its term on the
  // way to the next place
  always_ff @(posedge clk) begin
    ring_i <= {ring_i[0], base_i + 19'(term_i_held), ring_i[COUNT-2:1]};
    ring_q <= {ring_q[0], base_q + 19'(term_q_held), ring_q[COUNT-2:1]};
  end

  // result of the step just written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_codeword <= '0;
      result_valid <= 1'b0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_codeword <= '0;
    end else begin
      sum_valid <= update && (chip_index == 3'd7) && !restart_any;
      sum_first <= update && (step == '0);
      sum_last <= update && last_step;
      sum_codeword <= codeword;
      result_valid <= sum_valid && !restart;
      result_first <= sum_first;
      result_last <= sum_last;
      result_codeword <= sum_codeword;
    end
  end

  assign result_i = ring_i[COUNT - 2];
  assign result_q = ring_q[COUNT - 2];
  // the ring turns on, so two cycles after result_valid the result has moved
  // two places down
  assign result_delayed_i = ring_i[COUNT - 4];
  assign result_delayed_q = ring_q[COUNT - 4];

  // the local chip register is read for the whole burst, so it must hold
  // until the next chip strobe.
  assert property (@(posedge clk) chip_valid_local || !busy || (chip_i_local == $past(chip_i_local)) && (chip_q_local == $past(chip_q_local)));

endmodule
