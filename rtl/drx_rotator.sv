module drx_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               aligned,
  input  logic               combine,

  input  logic               freq_load,
  input  logic signed [23:0] freq_estimate,
  input  logic signed [11:0] gain_i,
  input  logic signed [11:0] gain_q,

  input  logic               chip_strobe,
  input  logic               gain_strobe,
  input  logic               sample_valid,
  input  logic [15:0]        sample_on,

  input  logic               corr_valid,
  input  logic signed [19:0] corr_phase,
  input  logic signed [15:0] corr_freq,

  input  logic               chip_valid,
  input  logic               barker_end,
  input  logic               cck_last_chip,
  input  logic               decision_valid,
  input  logic               decision_barker,
  input  logic [1:0]         decision_quadrant,
  input  logic [5:0]         decision_codeword,
  input  logic [3:0]         trim_shift,

  output logic signed [13:0] weighted_i,
  output logic signed [13:0] weighted_q,
  output logic [15:0]        branch_freq
);

  localparam logic [10:0] BARKER_NEGATIVE = 11'b111_0001_0010;

  // nco
  logic               nco_run;
  logic signed [23:0] freq;
  logic [23:0]        theta;
  logic               theta_start;
  logic [23:0]        theta_base;
  logic [23:0]        theta_step;
  logic               correcting;
  logic               strobe_due;
  logic               strobe_waiting;
  logic               strobe_applied;
  logic [23:0]        trim_size;
  logic [23:0]        trim_step;
  logic [23:0]        increment;
  logic               increment_trimmed;
  logic               strobe_delayed;
  logic               gain_strobe_delayed;

  assign trim_size = 24'(25'h1000000 >> trim_shift);

  // the gain is the correlation of a whole symbol, so its phase belongs to the fifth chip before
  // the symbol's end, and the phase starts at five steps
  assign theta_start = gain_strobe_delayed && aligned;

  // the phase has one adder, and a strobe step that meets a correction waits a cycle
  assign correcting = corr_valid && nco_run;
  assign strobe_due = (strobe_delayed || strobe_waiting) && nco_run;
  assign strobe_applied = strobe_due && !correcting && !theta_start;
  assign theta_base = theta_start ? 24'(freq <<< 2) : theta;
  always_comb begin
    if (theta_start) begin
      theta_step = 24'(freq);
    end else if (correcting) begin
      theta_step = 24'(corr_phase);
    end else if (strobe_due) begin
      theta_step = increment;
    end else begin
      theta_step = 24'd0;
    end
  end
  assign branch_freq = freq[23:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_run <= 1'b0;
      freq <= '0;
      theta <= '0;
      increment <= '0;
      increment_trimmed <= 1'b0;
      strobe_delayed <= 1'b0;
      strobe_waiting <= 1'b0;
      gain_strobe_delayed <= 1'b0;
    end else begin
      strobe_waiting <= strobe_due && correcting && !theta_start;
      strobe_delayed <= chip_strobe;
      gain_strobe_delayed <= gain_strobe;
      // a frequency or trim change reaches the increment a cycle later
      increment <= freq + trim_step;
      increment_trimmed <= trim_step != 24'd0;

      if (freq_load) begin
        freq <= freq_estimate;
      end else if (corr_valid && nco_run) begin
        freq <= freq + 24'(corr_freq);
      end

      if (restart || !aligned) begin
        nco_run <= 1'b0;
      end else if (gain_strobe_delayed) begin
        nco_run <= 1'b1;
      end

      theta <= theta_base + theta_step;
    end
  end

  // exp(-j theta) from a quarter-wave table, 256 steps a turn
  logic [7:0]         angle;
  logic [7:0]         angle_registered;
  logic [7:0]         table_angle;
  logic [5:0]         angle_low;
  logic [5:0]         angle_mirror;
  logic               angle_top;
  logic [8:0]         table_value;
  logic signed [9:0]  sine_next;

  function automatic logic [8:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: quarter_sine = 9'd0;
      7'd1: quarter_sine = 9'd13;
      7'd2: quarter_sine = 9'd25;
      7'd3: quarter_sine = 9'd38;
      7'd4: quarter_sine = 9'd50;
      7'd5: quarter_sine = 9'd63;
      7'd6: quarter_sine = 9'd75;
      7'd7: quarter_sine = 9'd87;
      7'd8: quarter_sine = 9'd100;
      7'd9: quarter_sine = 9'd112;
      7'd10: quarter_sine = 9'd124;
      7'd11: quarter_sine = 9'd136;
      7'd12: quarter_sine = 9'd148;
      7'd13: quarter_sine = 9'd160;
      7'd14: quarter_sine = 9'd172;
      7'd15: quarter_sine = 9'd184;
      7'd16: quarter_sine = 9'd196;
      7'd17: quarter_sine = 9'd207;
      7'd18: quarter_sine = 9'd218;
      7'd19: quarter_sine = 9'd230;
      7'd20: quarter_sine = 9'd241;
      7'd21: quarter_sine = 9'd252;
      7'd22: quarter_sine = 9'd263;
      7'd23: quarter_sine = 9'd273;
      7'd24: quarter_sine = 9'd284;
      7'd25: quarter_sine = 9'd294;
      7'd26: quarter_sine = 9'd304;
      7'd27: quarter_sine = 9'd314;
      7'd28: quarter_sine = 9'd324;
      7'd29: quarter_sine = 9'd334;
      7'd30: quarter_sine = 9'd343;
      7'd31: quarter_sine = 9'd352;
      7'd32: quarter_sine = 9'd361;
      7'd33: quarter_sine = 9'd370;
      7'd34: quarter_sine = 9'd379;
      7'd35: quarter_sine = 9'd387;
      7'd36: quarter_sine = 9'd395;
      7'd37: quarter_sine = 9'd403;
      7'd38: quarter_sine = 9'd410;
      7'd39: quarter_sine = 9'd418;
      7'd40: quarter_sine = 9'd425;
      7'd41: quarter_sine = 9'd432;
      7'd42: quarter_sine = 9'd438;
      7'd43: quarter_sine = 9'd445;
      7'd44: quarter_sine = 9'd451;
      7'd45: quarter_sine = 9'd456;
      7'd46: quarter_sine = 9'd462;
      7'd47: quarter_sine = 9'd467;
      7'd48: quarter_sine = 9'd472;
      7'd49: quarter_sine = 9'd477;
      7'd50: quarter_sine = 9'd481;
      7'd51: quarter_sine = 9'd485;
      7'd52: quarter_sine = 9'd489;
      7'd53: quarter_sine = 9'd492;
      7'd54: quarter_sine = 9'd496;
      7'd55: quarter_sine = 9'd499;
      7'd56: quarter_sine = 9'd501;
      7'd57: quarter_sine = 9'd503;
      7'd58: quarter_sine = 9'd505;
      7'd59: quarter_sine = 9'd507;
      7'd60: quarter_sine = 9'd509;
      7'd61: quarter_sine = 9'd510;
      7'd62: quarter_sine = 9'd510;
      7'd63: quarter_sine = 9'd511;
      default: quarter_sine = 9'd511;
    endcase
  endfunction

  // one table gives the cosine as the sample arrives and the sine a cycle later
  assign angle = theta[23:16] + 8'(theta[15]);
  assign table_angle = sample_valid ? (angle + 8'd64) : angle_registered;
  assign angle_low = table_angle[5:0];
  assign angle_mirror = 6'd0 - angle_low;
  assign angle_top = angle_low == 6'd0;
  assign table_value = quarter_sine(table_angle[6] ? {angle_top, angle_mirror} : {1'b0, angle_low});
  assign sine_next = table_angle[7] ? -10'(table_value) : 10'(table_value);

  // weight conj(g) exp(-j theta), then the chip times the weight, on one multiplier
  // no saturation is needed, because |g| <= 1991 keeps the weight within 1987 and the chip within 5620
  logic               run;
  logic [3:0]         step;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [9:0]  multiplier_a;
  logic signed [12:0] multiplier_b;
  logic signed [22:0] product;
  logic signed [17:0] product_low;
  logic signed [15:0] product_high;
  logic               finish_imaginary;
  logic signed [22:0] partial_weight;
  logic signed [12:0] weight_i;
  logic signed [12:0] weight_q;
  logic signed [19:0] chip_real;
  logic signed [19:0] chip_imaginary;
  logic signed [22:0] adder_base;
  logic               adder_subtract;
  logic signed [22:0] adder_sum;

  // steps 5, 7 and 11 and the finish share one adder, which subtracts the product at steps 5 and 11
  // the finish comes a cycle after step 11, and samples are at least 12 cycles apart, so it meets no step
  always_comb begin
    if (finish_imaginary) begin
      adder_base = 23'(chip_imaginary);
    end else if (step[3]) begin
      adder_base = 23'(chip_real);
    end else begin
      adder_base = partial_weight;
    end
  end

  assign adder_subtract = !finish_imaginary && (step != 4'd7);
  assign adder_sum = adder_base + (product ^ {23{adder_subtract}}) + 23'(adder_subtract);

  // the chip is read straight from its sums, which hold until step 9 of the next sample, long after
  // the combiner and the trim have taken it
  assign weighted_i = combine ? 14'(chip_real >>> 6) : 14'sd0;
  assign weighted_q = combine ? 14'(chip_imaginary >>> 6) : 14'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      step <= '0;
      cosine <= '0;
      sine <= '0;
      angle_registered <= '0;
      sample_i <= '0;
      sample_q <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      product <= '0;
      product_low <= '0;
      product_high <= '0;
      finish_imaginary <= 1'b0;
      partial_weight <= '0;
      weight_i <= '0;
      weight_q <= '0;
      chip_real <= '0;
      chip_imaginary <= '0;
    end else begin
      // the multiplier is split in two halves of the second operand, each registered
      product_low <= multiplier_a * $signed({1'b0, multiplier_b[6:0]});
      product_high <= multiplier_a * $signed(multiplier_b[12:7]);
      product <= (23'(product_high) <<< 7) + 23'(product_low);

      // the last step runs beside the next sample's first step
      finish_imaginary <= 1'b0;
      if (finish_imaginary) begin
        chip_imaginary <= 20'(adder_sum);
      end

      if (restart) begin
        run <= 1'b0;
      end else if (sample_valid) begin
        run <= 1'b1;
        step <= 4'd1;
        cosine <= sine_next;
        angle_registered <= angle;
        sample_i <= sample_on[15:8];
        sample_q <= sample_on[7:0];
      end else if (run) begin
        step <= step + 4'd1;
        case (step)
          4'd1: begin
            sine <= sine_next;
            multiplier_a <= cosine;
            multiplier_b <= 13'(gain_i);
          end
          4'd2: begin
            multiplier_a <= sine;
            multiplier_b <= 13'(gain_q);
          end
          4'd3: begin
            multiplier_a <= sine;
            multiplier_b <= 13'(gain_i);
          end
          4'd4: begin
            multiplier_a <= cosine;
            multiplier_b <= 13'(gain_q);
            partial_weight <= product;
          end
          4'd5: begin
            weight_i <= 13'(adder_sum >>> 9);
          end
          4'd6: begin
            multiplier_a <= 10'(sample_i);
            multiplier_b <= weight_i;
            partial_weight <= product;
          end
          4'd7: begin
            multiplier_a <= 10'(sample_q);
            multiplier_b <= weight_i;
            weight_q <= -13'(adder_sum >>> 9);
          end
          4'd8: begin
            multiplier_a <= 10'(sample_q);
            multiplier_b <= weight_q;
          end
          4'd9: begin
            multiplier_a <= 10'(sample_i);
            multiplier_b <= weight_q;
            chip_real <= 20'(product);
          end
          4'd10: begin
            chip_imaginary <= 20'(product);
          end
          default: begin
            run <= 1'b0;
            chip_real <= 20'(adder_sum);
            finish_imaginary <= 1'b1;
          end
        endcase
      end
    end
  end

  // branch trim toward the decided symbol
  logic signed [9:0]  history_i [9];
  logic signed [9:0]  history_q [9];
  logic signed [9:0]  coarse_i;
  logic signed [9:0]  coarse_q;
  logic               symbol_end;
  logic [3:0]         first_chip;
  logic [3:0]         first_chip_next;
  logic [3:0]         barker_position;
  logic signed [17:0] barker_i;
  logic signed [17:0] barker_q;
  logic signed [17:0] barker_sum_i;
  logic signed [17:0] barker_sum_q;
  logic [1:0]         last_positive;
  logic [1:0]         last_negative;
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;
  logic               cck_run;
  logic [2:0]         cck_chip;
  logic [1:0]         cck_p1;
  logic [1:0]         cck_p2;
  logic [1:0]         cck_p3;
  logic [1:0]         cck_p4;
  logic [1:0]         cck_phase;
  logic [3:0]         cck_index;
  logic signed [9:0]  cck_value_i;
  logic signed [9:0]  cck_value_q;
  logic               cck_term_valid;
  logic               cck_term_last;
  logic signed [10:0] cck_term;
  logic signed [13:0] cck_imaginary;
  logic               barker_flip;
  logic               barker_above;
  logic               barker_below;
  logic               cck_done;

  // the trim needs only the sign of its correlation, so the history keeps ten bits a chip
  assign coarse_i = 10'(weighted_i >>> 4);
  assign coarse_q = 10'(weighted_q >>> 4);
  assign term_i = BARKER_NEGATIVE[barker_position] ? -weighted_i : weighted_i;
  assign term_q = BARKER_NEGATIVE[barker_position] ? -weighted_q : weighted_q;

  // history position of c0 of the last CCK symbol, after this cycle's shift
  // the end marker is registered where it enters, so it is seen one cycle after c7 was written
  always_comb begin
    if (symbol_end) begin
      first_chip_next = chip_valid ? 4'd8 : 4'd7;
    end else if (chip_valid && first_chip != 4'hF) begin
      first_chip_next = first_chip + 4'd1;
    end else begin
      first_chip_next = first_chip;
    end
  end

  // imaginary part of x exp(-j q pi/2)
  function automatic logic signed [10:0] rotated_imaginary(input logic signed [10:0] real_part,
                                                           input logic signed [10:0] imaginary_part,
                                                           input logic [1:0] quarter);
    case (quarter)
      2'd0: rotated_imaginary = imaginary_part;
      2'd1: rotated_imaginary = -real_part;
      2'd2: rotated_imaginary = -imaginary_part;
      default: rotated_imaginary = real_part;
    endcase
  endfunction

  // chip phases of the decided codeword, c0 first
  always_comb begin
    case (cck_chip)
      3'd0: cck_phase = cck_p1 + cck_p2 + cck_p3 + cck_p4;
      3'd1: cck_phase = cck_p1 + cck_p3 + cck_p4;
      3'd2: cck_phase = cck_p1 + cck_p2 + cck_p4;
      3'd3: cck_phase = cck_p1 + cck_p4 + 2'd2;
      3'd4: cck_phase = cck_p1 + cck_p2 + cck_p3;
      3'd5: cck_phase = cck_p1 + cck_p3;
      3'd6: cck_phase = cck_p1 + cck_p2 + 2'd2;
      default: cck_phase = cck_p1;
    endcase
    cck_value_i = history_i[cck_index];
    cck_value_q = history_q[cck_index];
  end

  // only the sign of the rotated symbol sum is needed, so the quadrant picks a part and whether to flip it
  assign barker_sum_i = barker_i + 18'(term_i);
  assign barker_sum_q = barker_q + 18'(term_q);
  assign barker_flip = decision_quadrant == 2'd1 || decision_quadrant == 2'd2;
  assign barker_above = barker_flip ? last_negative[decision_quadrant[0]] : last_positive[decision_quadrant[0]];
  assign barker_below = barker_flip ? last_positive[decision_quadrant[0]] : last_negative[decision_quadrant[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      symbol_end <= 1'b0;
      first_chip <= 4'hF;
      barker_position <= '0;
      barker_i <= '0;
      barker_q <= '0;
      last_positive <= '0;
      last_negative <= '0;
      cck_run <= 1'b0;
      cck_chip <= '0;
      cck_index <= '0;
      cck_term_valid <= 1'b0;
      cck_term_last <= 1'b0;
      cck_term <= '0;
      cck_p1 <= '0;
      cck_p2 <= '0;
      cck_p3 <= '0;
      cck_p4 <= '0;
      cck_imaginary <= '0;
      cck_done <= 1'b0;
      trim_step <= '0;
    end else begin
      cck_done <= 1'b0;
      symbol_end <= cck_last_chip;
      first_chip <= first_chip_next;

      if (chip_valid) begin
        history_i[0] <= coarse_i;
        history_q[0] <= coarse_q;
        for (int k = 1; k < 9; k++) begin
          history_i[k] <= history_i[k-1];
          history_q[k] <= history_q[k-1];
        end
        if (barker_end) begin
          last_positive <= {barker_sum_i > 0, barker_sum_q > 0};
          last_negative <= {barker_sum_i < 0, barker_sum_q < 0};
          barker_i <= '0;
          barker_q <= '0;
          barker_position <= '0;
        end else begin
          barker_i <= barker_sum_i;
          barker_q <= barker_sum_q;
          if (barker_position != 4'd10) begin
            barker_position <= barker_position + 4'd1;
          end
        end
      end

      // c0 is the oldest chip of the symbol, and a chip arriving meanwhile moves the history by one
      cck_term_valid <= cck_run;
      cck_term_last <= cck_run && (cck_chip == 3'd7);
      cck_term <= rotated_imaginary(11'(cck_value_i), 11'(cck_value_q), cck_phase);
      if (decision_valid && !decision_barker && !restart) begin
        cck_run <= 1'b1;
        cck_chip <= '0;
        cck_index <= first_chip_next;
        cck_p1 <= decision_quadrant;
        cck_p2 <= decision_codeword[5:4];
        cck_p3 <= decision_codeword[3:2];
        cck_p4 <= decision_codeword[1:0];
        cck_imaginary <= '0;
      end else begin
        if (cck_run) begin
          cck_chip <= cck_chip + 3'd1;
          cck_index <= chip_valid ? cck_index : cck_index - 4'd1;
          if (cck_chip == 3'd7) begin
            cck_run <= 1'b0;
          end
        end
        if (cck_term_valid) begin
          cck_imaginary <= cck_imaginary + 14'(cck_term);
        end
        cck_done <= cck_term_last;
      end

      if (restart || !nco_run) begin
        trim_step <= '0;
      end else if (decision_valid && decision_barker) begin
        trim_step <= barker_above ? trim_size : (barker_below ? -trim_size : 24'd0);
      end else if (cck_done) begin
        trim_step <= (cck_imaginary > 0) ? trim_size : ((cck_imaginary < 0) ? -trim_size : 24'd0);
      end else if (strobe_applied && increment_trimmed) begin
        trim_step <= '0;
      end
    end
  end

  // the history holds c0 only while at most one chip of the next symbol has arrived
  assert property (@(posedge clk) !(decision_valid && !decision_barker && !restart) || (first_chip_next <= 4'd8));

endmodule
