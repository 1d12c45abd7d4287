module drx_barker_mf (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               search_clear,
  input  logic               aligned,
  input  logic [15:0]        search_threshold,

  input  logic               look_valid,
  input  logic               look_first,
  input  logic               look_last,
  input  logic               look_latch,
  input  logic [63:0]        look_data,
  input  logic [8:0]         look_chip,

  output logic               finished,
  output logic [8:0]         end_chip,
  output logic [15:0]        decisions,
  output logic [4:0]         decision_count,
  output logic [1:0]         ontime_phase,
  output logic signed [23:0] freq_estimate,
  output logic signed [11:0] gain_i,
  output logic signed [11:0] gain_q,
  output logic               gain_valid
);

  // taps 1, 4, 8, 9 and 10 of +1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1
  localparam logic [10:0] BARKER_NEGATIVE = 11'b111_0001_0010;
  localparam int DIFFERENTIALS = 12;
  localparam int BLOCK_SYMBOLS = 12;
  localparam int MINIMUM_SYMBOLS = 3;
  localparam int REFINE_SYMBOLS = 2;
  localparam int CORDIC_STEPS = 14;
  // half a turn over 22, in 2^-24 turn
  localparam logic signed [23:0] HALF_TURN = 24'sd381300;

  // correlation at four phases
  logic [3:0]               tap;
  logic [3:0]               tap_now;
  logic                     negative;
  logic signed [11:0]       running_i [4];
  logic signed [11:0]       running_q [4];
  logic signed [11:0]       sum_i [4];
  logic signed [11:0]       sum_q [4];
  logic signed [11:0]       correlation_i [4];
  logic signed [11:0]       correlation_q [4];
  logic                     correlation_valid;
  logic                     correlation_latch;
  logic                     correlation_clean;
  logic [8:0]               correlation_chip;
  logic [3:0]               position;

  always_comb begin
    tap_now = look_first ? 4'd0 : tap;
    negative = BARKER_NEGATIVE[tap_now];
    for (int p = 0; p < 4; p++) begin
      logic signed [11:0] sample_i;
      logic signed [11:0] sample_q;
      // a negative tap inverts the sample and adds one through the carry
      sample_i = 12'($signed(look_data[16*p+8 +: 8])) ^ {12{negative}};
      sample_q = 12'($signed(look_data[16*p +: 8])) ^ {12{negative}};
      sum_i[p] = (look_first ? 12'sd0 : running_i[p]) + sample_i + 12'(negative);
      sum_q[p] = (look_first ? 12'sd0 : running_q[p]) + sample_q + 12'(negative);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      correlation_valid <= 1'b0;
      correlation_latch <= 1'b0;
      correlation_clean <= 1'b0;
      correlation_chip <= '0;
      position <= 4'd10;
      for (int p = 0; p < 4; p++) begin
        running_i[p] <= '0;
        running_q[p] <= '0;
        correlation_i[p] <= '0;
        correlation_q[p] <= '0;
      end
    end else begin
      // a correlation that took a chip before a search clear is dropped, so no stale energy reaches the bins
      if (search_clear) begin
        correlation_clean <= 1'b0;
      end else if (look_first) begin
        correlation_clean <= 1'b1;
      end
      correlation_valid <= look_valid && look_last && !search_clear && correlation_clean;
      if (look_valid) begin
        tap <= tap_now + 4'd1;
        for (int p = 0; p < 4; p++) begin
          running_i[p] <= sum_i[p];
          running_q[p] <= sum_q[p];
        end
      end
      if (look_valid && look_last) begin
        correlation_latch <= look_latch;
        correlation_chip <= look_chip;
        position <= (position == 4'd10) ? 4'd0 : position + 4'd1;
        for (int p = 0; p < 4; p++) begin
          correlation_i[p] <= sum_i[p];
          correlation_q[p] <= sum_q[p];
        end
      end
    end
  end

  // energies, one square a cycle on the shared multiplier
  logic                     searching;
  logic [3:0]               symbol_position;
  logic                     refining;
  logic                     measuring;
  logic                     energy_run;
  logic [2:0]               energy_step;
  logic [3:0]               energy_position;
  logic signed [9:0]        energy_component;
  logic                     operand_valid;
  logic [2:0]               operand_step;
  logic                     square_valid;
  logic [2:0]               square_step;
  logic [17:0]              square_first;
  logic                     energy_valid;
  logic [1:0]               energy_phase;
  logic [3:0]               energy_bin_position;
  logic [3:0]               operand_position;
  logic [3:0]               square_position;
  logic [9:0]               energy;
  logic signed [9:0]        multiplier_a;
  logic signed [9:0]        multiplier_b;
  logic signed [19:0]       product;
  logic signed [15:0]       product_low;
  logic signed [14:0]       product_high;
  logic                     multiply_valid;
  logic [2:0]               multiply_step;
  logic [3:0]               multiply_position;

  always_comb begin
    case (energy_step)
      3'd0: energy_component = 10'(correlation_i[0] >>> 2);
      3'd1: energy_component = 10'(correlation_q[0] >>> 2);
      3'd2: energy_component = 10'(correlation_i[1] >>> 2);
      3'd3: energy_component = 10'(correlation_q[1] >>> 2);
      3'd4: energy_component = 10'(correlation_i[2] >>> 2);
      3'd5: energy_component = 10'(correlation_q[2] >>> 2);
      3'd6: energy_component = 10'(correlation_i[3] >>> 2);
      default: energy_component = 10'(correlation_q[3] >>> 2);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_run <= 1'b0;
      energy_step <= '0;
      energy_position <= '0;
      operand_valid <= 1'b0;
      operand_step <= '0;
      multiply_valid <= 1'b0;
      multiply_step <= '0;
      multiply_position <= '0;
      square_valid <= 1'b0;
      square_step <= '0;
      square_first <= '0;
      energy_valid <= 1'b0;
      energy_phase <= '0;
      energy_bin_position <= '0;
      operand_position <= '0;
      square_position <= '0;
      energy <= '0;
    end else begin
      if (search_clear) begin
        energy_run <= 1'b0;
      end else if (correlation_valid && !measuring) begin
        energy_run <= 1'b1;
        energy_step <= '0;
        energy_position <= position;
      end else if (energy_run) begin
        energy_step <= energy_step + 3'd1;
        if (energy_step == 3'd7) begin
          energy_run <= 1'b0;
        end
      end

      operand_valid <= energy_run && !search_clear;
      operand_step <= energy_step;
      operand_position <= energy_position;
      multiply_valid <= operand_valid && !search_clear;
      multiply_step <= operand_step;
      multiply_position <= operand_position;
      square_valid <= multiply_valid && !search_clear;
      square_step <= multiply_step;
      square_position <= multiply_position;

      if (square_valid && !square_step[0]) begin
        square_first <= 18'(product);
      end
      energy_valid <= square_valid && square_step[0] && !search_clear;
      energy_phase <= square_step[2:1];
      energy_bin_position <= square_position;
      energy <= 10'((19'(square_first) + 19'(product)) >> 8);
    end
  end

  // position energies
  // the ring rotates once a chip, so the position being updated is always at its head
  logic [12:0]              chip_energy;
  logic                     chip_energy_valid;
  logic [3:0]               chip_energy_position;
  logic [13:0]              position_ring [11];
  logic [10:0]              ring_fresh;
  logic [3:0]               halve_count;
  logic                     bins_halve;
  logic [13:0]              ring_head;
  logic [14:0]              ring_sum;
  logic [13:0]              bin_value;
  logic                     bin_valid;
  logic [3:0]               bin_position;
  logic [13:0]              bin_registered;
  logic                     bin_gained;

  // a search clear marks the positions stale instead of clearing them, and a stale position reads as zero
  always_comb begin
    if (!ring_fresh[0]) begin
      ring_head = '0;
    end else if (halve_count != 4'd0) begin
      ring_head = position_ring[0] >> 1;
    end else begin
      ring_head = position_ring[0];
    end
  end
  assign ring_sum = {1'b0, ring_head} + {2'd0, chip_energy};
  assign bin_value = ring_sum[14] ? 14'h3FFF : ring_sum[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_energy <= '0;
      chip_energy_valid <= 1'b0;
      chip_energy_position <= '0;
      halve_count <= '0;
      bin_valid <= 1'b0;
      bin_position <= '0;
      bin_registered <= '0;
      bin_gained <= 1'b0;
      ring_fresh <= '0;
      for (int k = 0; k < 11; k++) begin
        position_ring[k] <= '0;
      end
    end else if (search_clear) begin
      chip_energy_valid <= 1'b0;
      bin_valid <= 1'b0;
      halve_count <= '0;
      ring_fresh <= '0;
    end else begin
      if (energy_valid) begin
        chip_energy <= ((energy_phase == 2'd0) ? 13'd0 : chip_energy) + 13'(energy);
      end
      chip_energy_valid <= energy_valid && (energy_phase == 2'd3);
      chip_energy_position <= energy_bin_position;

      bin_valid <= chip_energy_valid;
      bin_position <= chip_energy_position;
      bin_registered <= bin_value;
      bin_gained <= chip_energy != 13'd0;
      if (chip_energy_valid) begin
        for (int k = 0; k < 10; k++) begin
          position_ring[k] <= position_ring[k+1];
        end
        position_ring[10] <= bin_value;
        ring_fresh <= {1'b1, ring_fresh[10:1]};
        if (halve_count != 4'd0) begin
          halve_count <= halve_count - 4'd1;
        end
      end
      if (bins_halve) begin
        halve_count <= 4'd11;
      end
    end
  end

  // running search over the positions of one symbol
  logic [13:0]              peak;
  logic [3:0]               peak_position;
  logic                     peak_gained;
  logic [17:0]              total;
  logic                     judge;
  logic [3:0]               block_symbols;
  logic [1:0]               gained_symbols;
  logic [17:0]              threshold_floor;
  logic                     compare;
  logic                     detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      peak_position <= '0;
      peak_gained <= 1'b0;
      total <= '0;
      judge <= 1'b0;
      block_symbols <= '0;
      gained_symbols <= '0;
      threshold_floor <= '0;
      compare <= 1'b0;
      bins_halve <= 1'b0;
      detect <= 1'b0;
    end else begin
      bins_halve <= 1'b0;
      detect <= 1'b0;

      if (bin_valid) begin
        if ((bin_position == 4'd0) || (bin_registered > peak)) begin
          peak <= bin_registered;
          peak_position <= bin_position;
          peak_gained <= bin_gained;
        end
        total <= ((bin_position == 4'd0) ? 18'd0 : total) + 18'(bin_registered);
      end
      judge <= bin_valid && (bin_position == 4'd10) && searching && !search_clear;

      // a detection needs the strongest position of each of the last three symbols to have gained energy in
      // that symbol, and the strongest position to hold an energy of at least 3 and to stand above three times
      // the mean of the eleven positions by SEARCH_THRESHOLD. At any SEARCH_THRESHOLD a detection therefore
      // rests on energy that came in three symbols running, and a bin of energy 1 or 2, or a partial symbol or
      // a noise spike between empty symbols, never detects. 3/11 is taken as 1/4 + 1/64 + 1/128.
      if (judge) begin
        threshold_floor <= 18'(total >> 2) + 18'(total >> 6) + 18'(total >> 7) + 18'(search_threshold);
        block_symbols <= block_symbols + 4'd1;
        if (!peak_gained) begin
          gained_symbols <= '0;
        end else if (gained_symbols != 2'(MINIMUM_SYMBOLS)) begin
          gained_symbols <= gained_symbols + 2'd1;
        end
      end
      compare <= judge;
      if (search_clear) begin
        block_symbols <= '0;
        gained_symbols <= '0;
        peak_gained <= 1'b0;
        compare <= 1'b0;
      end else if (compare) begin
        if ((gained_symbols == 2'(MINIMUM_SYMBOLS)) && (peak >= 14'd3) && (18'(peak) > threshold_floor)) begin
          detect <= 1'b1;
        end else if (block_symbols >= 4'(BLOCK_SYMBOLS)) begin
          // keep the last block at half weight, so a preamble that starts late in a block is not lost
          bins_halve <= 1'b1;
          block_symbols <= 4'(BLOCK_SYMBOLS / 2);
        end
      end
    end
  end

  // strongest phase at the found position, over the next symbols
  logic [13:0]              phase_bins [4];
  logic [14:0]              phase_sum;
  logic [1:0]               refine_symbols;
  logic                     refine_pick;
  logic                     refine_done;
  logic [13:0]              phase_value;
  logic [13:0]              best_energy;
  logic [1:0]               best_phase;

  assign phase_sum = {1'b0, phase_bins[energy_phase]} + {5'd0, energy};
  assign phase_value = phase_sum[14] ? 14'h3FFF : phase_sum[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_symbols <= '0;
      refine_pick <= 1'b0;
      refine_done <= 1'b0;
      best_energy <= '0;
      best_phase <= '0;
      for (int p = 0; p < 4; p++) begin
        phase_bins[p] <= '0;
      end
    end else begin
      refine_pick <= 1'b0;
      refine_done <= refine_pick;
      if (search_clear || searching) begin
        refine_symbols <= '0;
        for (int p = 0; p < 4; p++) begin
          phase_bins[p] <= '0;
        end
      end else if (refining && energy_valid && (energy_bin_position == symbol_position)) begin
        phase_bins[energy_phase] <= phase_value;
        // the last symbol gives the final bins in phase order, and a tie keeps the earlier phase
        if ((refine_symbols == 2'(REFINE_SYMBOLS - 1)) && ((energy_phase == 2'd0) || (phase_value > best_energy))) begin
          best_energy <= phase_value;
          best_phase <= energy_phase;
        end
        if (energy_phase == 2'd3) begin
          refine_symbols <= refine_symbols + 2'd1;
          refine_pick <= refine_symbols == 2'(REFINE_SYMBOLS - 1);
        end
      end
    end
  end

  // measurement of frequency and differential decisions
  typedef enum logic [1:0] {
    MEASURE_IDLE,
    MEASURE_REFINE,
    MEASURE_RUN
  } measure_state_t;

  measure_state_t           measure_state;
  logic                     symbol_run;
  logic [3:0]               symbol_step;
  logic                     symbol_first;
  logic [1:0]               scale_shift;
  logic [1:0]               shift_now;
  logic signed [9:0]        current_i;
  logic signed [9:0]        current_q;
  logic signed [9:0]        previous_i;
  logic signed [9:0]        previous_q;
  logic [3:0]               differential_count;
  logic                     accumulating;
  logic signed [19:0]       partial;
  logic signed [9:0]        differential_i;
  logic signed [9:0]        differential_q;
  logic signed [23:0]       sum_squared_i;
  logic signed [23:0]       sum_squared_q;
  logic signed [19:0]       differential_sum;
  logic signed [23:0]       squared_sum;
  logic                     cordic_start;
  logic                     normalizing;
  logic                     sum_fits;
  logic signed [11:0]       selected_i;
  logic signed [11:0]       selected_q;
  logic [1:0]               magnitude;

  // angle of the summed squared differentials over 22
  logic                     cordic_run;
  logic                     cordic_done;
  logic                     cordic_add;
  logic                     cordic_down;
  logic signed [16:0]       cordic_shifted_x;
  logic signed [16:0]       cordic_shifted_y;
  logic [3:0]               cordic_step;
  logic signed [16:0]       cordic_x;
  logic signed [16:0]       cordic_y;
  logic signed [16:0]       cordic_x_next;
  logic signed [16:0]       cordic_y_next;
  logic signed [23:0]       arctangent;

  always_comb begin
    case (cordic_step)
      4'd0: arctangent = 24'sd95325;
      4'd1: arctangent = 24'sd56274;
      4'd2: arctangent = 24'sd29733;
      4'd3: arctangent = 24'sd15093;
      4'd4: arctangent = 24'sd7576;
      4'd5: arctangent = 24'sd3792;
      4'd6: arctangent = 24'sd1896;
      4'd7: arctangent = 24'sd948;
      4'd8: arctangent = 24'sd474;
      4'd9: arctangent = 24'sd237;
      4'd10: arctangent = 24'sd119;
      4'd11: arctangent = 24'sd59;
      4'd12: arctangent = 24'sd30;
      default: arctangent = 24'sd15;
    endcase
  end

  // the iterations reuse the sum registers for x and y, and the estimate register for the angle
  assign cordic_x = sum_squared_i[16:0];
  assign cordic_y = sum_squared_q[16:0];
  assign cordic_shifted_x = cordic_x >>> cordic_step;
  assign cordic_shifted_y = cordic_y >>> cordic_step;
  assign cordic_x_next = cordic_x + (cordic_shifted_y ^ {17{!cordic_down}}) + 17'(!cordic_down);
  assign cordic_y_next = cordic_y + (cordic_shifted_x ^ {17{cordic_down}}) + 17'(cordic_down);

  function automatic logic signed [9:0] saturate_10(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      saturate_10 = 10'sd511;
    end else if (value < -12'sd511) begin
      saturate_10 = -10'sd511;
    end else begin
      saturate_10 = value[9:0];
    end
  endfunction

  // steps 5 and 7 share one adder, as do steps 12 and 13, subtracting in the later step
  assign differential_sum = partial + (product ^ {20{symbol_step[1]}}) + 20'(symbol_step[1]);
  assign squared_sum = sum_squared_i + (24'(partial) ^ {24{symbol_step[0]}}) + 24'(symbol_step[0]);

  assign sum_fits = ((sum_squared_i[23:14] == 10'h000) || (sum_squared_i[23:14] == 10'h3FF))
                    && ((sum_squared_q[23:14] == 10'h000) || (sum_squared_q[23:14] == 10'h3FF));
  assign searching = measure_state == MEASURE_IDLE;
  assign refining = measure_state == MEASURE_REFINE;
  assign measuring = measure_state == MEASURE_RUN;
  assign accumulating = differential_count != 4'(DIFFERENTIALS);
  assign selected_i = correlation_i[ontime_phase];
  assign selected_q = correlation_q[ontime_phase];
  assign magnitude[1] = (selected_i > 12'sd1023) || (selected_i < -12'sd1023)
                        || (selected_q > 12'sd1023) || (selected_q < -12'sd1023);
  assign magnitude[0] = (selected_i > 12'sd511) || (selected_i < -12'sd511)
                        || (selected_q > 12'sd511) || (selected_q < -12'sd511);
  assign shift_now = !symbol_first ? scale_shift : (magnitude[1] ? 2'd2 : (magnitude[0] ? 2'd1 : 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_state <= MEASURE_IDLE;
      ontime_phase <= '0;
      symbol_position <= '0;
      symbol_run <= 1'b0;
      symbol_step <= '0;
      symbol_first <= 1'b1;
      scale_shift <= '0;
      current_i <= '0;
      current_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
      differential_count <= '0;
      multiplier_a <= '0;
      multiplier_b <= '0;
      product <= '0;
      product_low <= '0;
      product_high <= '0;
      partial <= '0;
      differential_i <= '0;
      differential_q <= '0;
      sum_squared_i <= '0;
      sum_squared_q <= '0;
      cordic_start <= 1'b0;
      normalizing <= 1'b0;
      end_chip <= '0;
      decisions <= '0;
      decision_count <= '0;
      gain_i <= '0;
      gain_q <= '0;
      gain_valid <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      // the multiplier is split in two halves of the second operand, each registered
      product_low <= multiplier_a * $signed({1'b0, multiplier_b[4:0]});
      product_high <= multiplier_a * $signed(multiplier_b[9:5]);
      product <= (20'(product_high) <<< 5) + 20'(product_low);
      if (normalizing) begin
        if (sum_fits) begin
          normalizing <= 1'b0;
          cordic_start <= 1'b1;
        end else begin
          sum_squared_i <= sum_squared_i >>> 1;
          sum_squared_q <= sum_squared_q >>> 1;
        end
      end
      if (energy_run) begin
        multiplier_a <= energy_component;
        multiplier_b <= energy_component;
      end

      if (search_clear) begin
        measure_state <= MEASURE_IDLE;
        symbol_run <= 1'b0;
        symbol_first <= 1'b1;
        differential_count <= '0;
        decision_count <= '0;
        sum_squared_i <= '0;
        sum_squared_q <= '0;
        normalizing <= 1'b0;
        gain_valid <= 1'b0;
      end else begin
        if (searching) begin
          if (detect) begin
            measure_state <= MEASURE_REFINE;
            symbol_position <= peak_position;
          end
        end else if (refining) begin
          if (refine_done) begin
            measure_state <= MEASURE_RUN;
            ontime_phase <= best_phase;
          end
        end else if (correlation_valid && (position == symbol_position) && !aligned && !symbol_run) begin
          symbol_run <= 1'b1;
          symbol_step <= 4'd1;
          current_i <= saturate_10(selected_i >>> shift_now);
          current_q <= saturate_10(selected_q >>> shift_now);
          scale_shift <= shift_now;
        end

        // one symbol on the shared multiplier, operands three cycles ahead of their product
        if (symbol_run) begin
          symbol_step <= symbol_step + 4'd1;
          case (symbol_step)
            4'd1: begin
              if (symbol_first) begin
                previous_i <= current_i;
                previous_q <= current_q;
                symbol_first <= 1'b0;
                symbol_run <= 1'b0;
              end
              multiplier_a <= current_i;
              multiplier_b <= previous_i;
            end
            4'd2: begin
              multiplier_a <= current_q;
              multiplier_b <= previous_q;
            end
            4'd3: begin
              multiplier_a <= current_q;
              multiplier_b <= previous_i;
            end
            4'd4: begin
              multiplier_a <= current_i;
              multiplier_b <= previous_q;
              partial <= product;
            end
            // |C| below 512 keeps C(n) conj(C(n-1)) / 1024 within 10 bits
            4'd5: begin
              differential_i <= 10'(differential_sum >>> 10);
            end
            4'd6: begin
              partial <= product;
            end
            4'd7: begin
              differential_q <= 10'(differential_sum >>> 10);
            end
            4'd8: begin
              multiplier_a <= differential_i;
              multiplier_b <= differential_i;
              end_chip <= correlation_chip;
              decisions <= {decisions[14:0], differential_i[9]};
              if (decision_count != 5'd16) begin
                decision_count <= decision_count + 5'd1;
              end
            end
            4'd9: begin
              multiplier_a <= differential_q;
              multiplier_b <= differential_q;
            end
            4'd10: begin
              multiplier_a <= differential_i;
              multiplier_b <= differential_q;
            end
            4'd11: begin
              partial <= product;
            end
            4'd12: begin
              partial <= product;
              if (accumulating) begin
                sum_squared_i <= squared_sum;
              end
            end
            4'd13: begin
              if (accumulating) begin
                sum_squared_i <= squared_sum;
                sum_squared_q <= sum_squared_q + (24'(product) <<< 1);
              end
            end
            default: begin
              symbol_run <= 1'b0;
              previous_i <= current_i;
              previous_q <= current_q;
              if (accumulating) begin
                differential_count <= differential_count + 4'd1;
                normalizing <= differential_count == 4'(DIFFERENTIALS - 1);
              end
            end
          endcase
        end

        if (cordic_start) begin
          if (sum_squared_i < 0) begin
            sum_squared_i <= 24'(-17'(sum_squared_i));
            sum_squared_q <= 24'(-17'(sum_squared_q));
          end
        end else if (cordic_run && cordic_add) begin
          sum_squared_i <= 24'(cordic_x_next);
          sum_squared_q <= 24'(cordic_y_next);
        end

        if (correlation_valid && correlation_latch && aligned && finished && !gain_valid) begin
          gain_i <= selected_i;
          gain_q <= selected_q;
          gain_valid <= 1'b1;
        end
      end
    end
  end


  // the sum is scaled into 15 bits first, so the iterations stay narrow
  // an iteration takes two cycles, the direction is taken in the first and the sums in the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_run <= 1'b0;
      cordic_add <= 1'b0;
      cordic_done <= 1'b0;
      cordic_step <= '0;
      cordic_down <= 1'b0;
      finished <= 1'b0;
      freq_estimate <= '0;
    end else begin
      if (search_clear) begin
        cordic_run <= 1'b0;
        cordic_done <= 1'b0;
        finished <= 1'b0;
      end else if (cordic_start) begin
        cordic_run <= 1'b1;
        cordic_add <= 1'b0;
        cordic_step <= '0;
        if (sum_squared_i < 0) begin
          freq_estimate <= (sum_squared_q < 0) ? -HALF_TURN : HALF_TURN;
        end else begin
          freq_estimate <= '0;
        end
      end else if (cordic_run) begin
        cordic_add <= !cordic_add;
        if (!cordic_add) begin
          cordic_down <= cordic_y > 0;
        end else begin
          cordic_step <= cordic_step + 4'd1;
          freq_estimate <= freq_estimate + (arctangent ^ {24{!cordic_down}}) + 24'(!cordic_down);
          if (cordic_step == 4'(CORDIC_STEPS - 1)) begin
            cordic_run <= 1'b0;
            cordic_done <= 1'b1;
          end
        end
      end
      if (cordic_done && !search_clear) begin
        cordic_done <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

endmodule
