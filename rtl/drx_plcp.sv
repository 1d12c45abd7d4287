module drx_plcp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        abort_frame,
  input  logic        locked,
  input  logic        chip_valid,
  input  logic        barker_end,
  input  logic [3:0]  branches_combined,
  input  logic        bits_valid,
  input  logic [1:0]  bits,
  input  logic        decision_valid,
  input  logic        decision_barker,
  input  logic [1:0]  decision_quadrant,
  input  logic [5:0]  decision_codeword,
  output logic        barker_dqpsk,
  output logic        cck_active,
  output logic        cck_eleven,
  output logic [2:0]  cck_chip_index,
  output logic        cck_last_chip,
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_active,
  output logic        frame_done,
  output logic [7:0]  frame_trailer,
  output logic        packet_done
);

  localparam logic [15:0] SFD_LONG = 16'hF3A0;
  localparam logic [15:0] SFD_SHORT = 16'h05CF;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;
  localparam int SFD_TIMEOUT = 160;
  localparam logic [4:0] SFD_WAIT_BITS = 5'd22;
  localparam int TRAILER_GAP = 8;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    HEADER,
    PSDU,
    DONE
  } state_t;

  state_t       state;
  logic [7:0]   search_symbols;
  logic [4:0]   search_bits;

  logic [7:0]   pending_bits;
  logic [3:0]   pending_count;
  logic [6:0]   scrambled_history;
  logic         bit_valid;
  logic         data_bit;

  logic [1:0]   previous_quadrant;
  logic         cck_odd;
  logic [1:0]   phase_change;
  logic [7:0]   cck_bits;

  logic [14:0]  sfd_shift;
  logic [15:0]  sfd_next;
  logic         short_preamble;
  logic [5:0]   header_count;
  logic [31:0]  header_fields;
  logic [15:0]  crc;
  logic         crc_error;
  logic         header_done;
  logic [1:0]   rate;
  logic         signal_supported;
  logic [16:0]  length_eleven_eighths;
  logic [1:0]   length_ready;

  logic [6:0]   byte_shift;
  logic [2:0]   byte_bits;
  logic [16:0]  bytes_left;
  logic         byte_pending;
  logic [7:0]   byte_value;

  logic         packet_started;
  logic [2:0]   burst_index;
  logic         trailer_pending;
  logic         complete;
  logic         aborted;
  logic [3:0]   gap;
  logic         send_burst;
  logic         send_byte;
  logic         send_trailer;
  logic [7:0]   trailer;
  logic         search_timeout;
  logic         header_aborted;

  // bit queue and descrambler
  assign bit_valid = (pending_count != 4'd0);
  assign data_bit = pending_bits[0] ^ scrambled_history[3] ^ scrambled_history[6];
  assign sfd_next = {data_bit, sfd_shift};

  // CCK symbol bits
  assign phase_change = decision_quadrant - previous_quadrant - {cck_odd, 1'b0};

  always_comb begin
    cck_bits[0] = phase_change[1];
    cck_bits[1] = phase_change[1] ^ phase_change[0];
    if (cck_eleven) begin
      cck_bits[2] = decision_codeword[5];
      cck_bits[3] = decision_codeword[4];
      cck_bits[4] = decision_codeword[3];
      cck_bits[5] = decision_codeword[2];
      cck_bits[6] = decision_codeword[1];
      cck_bits[7] = decision_codeword[0];
    end else begin
      cck_bits[2] = decision_codeword[5];
      cck_bits[3] = decision_codeword[1];
      cck_bits[7:4] = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= '0;
      pending_count <= '0;
      scrambled_history <= '0;
      previous_quadrant <= '0;
      cck_odd <= 1'b0;
    end else if (restart) begin
      pending_count <= '0;
      cck_odd <= 1'b0;
    end else begin
      if (decision_valid)
        previous_quadrant <= decision_quadrant;

      if (bits_valid && !cck_active && state != IDLE && state != DONE) begin
        pending_bits <= {6'd0, bits};
        pending_count <= barker_dqpsk ? 4'd2 : 4'd1;
      end else if (decision_valid && !decision_barker && cck_active && state == PSDU) begin
        pending_bits <= cck_bits;
        pending_count <= cck_eleven ? 4'd8 : 4'd4;
        cck_odd <= !cck_odd;
      end else if (bit_valid) begin
        pending_bits <= pending_bits >> 1;
        pending_count <= pending_count - 1'b1;
      end

      if (bit_valid)
        scrambled_history <= {scrambled_history[5:0], pending_bits[0]};
    end
  end

  // SIGNAL, rate and PSDU length
  always_comb begin
    case (header_fields[7:0])
      8'h0A: rate = 2'd0;
      8'h14: rate = 2'd1;
      8'h37: rate = 2'd2;
      default: rate = 2'd3;
    endcase
    signal_supported = (header_fields[7:0] == 8'h0A) || (header_fields[7:0] == 8'h14) || (header_fields[7:0] == 8'h37) || (header_fields[7:0] == 8'h6E);
    length_eleven_eighths = 17'(({4'd0, header_fields[31:16]} * 20'd11) >> 3);
  end

  // SFD, header and PSDU
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_symbols <= '0;
      search_bits <= '0;
      sfd_shift <= '0;
      short_preamble <= 1'b0;
      header_count <= '0;
      header_fields <= '0;
      crc <= '1;
      crc_error <= 1'b0;
      header_done <= 1'b0;
      length_ready <= '0;
      barker_dqpsk <= 1'b0;
      cck_active <= 1'b0;
      cck_eleven <= 1'b0;
      byte_shift <= '0;
      byte_bits <= '0;
      bytes_left <= '0;
      byte_pending <= 1'b0;
      byte_value <= '0;
      packet_started <= 1'b0;
      trailer_pending <= 1'b0;
      complete <= 1'b0;
      aborted <= 1'b0;
      frame_active <= 1'b0;
    end else if (restart) begin
      state <= IDLE;
      search_symbols <= '0;
      search_bits <= '0;
      sfd_shift <= '0;
      short_preamble <= 1'b0;
      header_count <= '0;
      crc <= '1;
      crc_error <= 1'b0;
      header_done <= 1'b0;
      length_ready <= '0;
      barker_dqpsk <= 1'b0;
      cck_active <= 1'b0;
      cck_eleven <= 1'b0;
      byte_bits <= '0;
      byte_pending <= 1'b0;
      packet_started <= 1'b0;
      trailer_pending <= 1'b0;
      complete <= 1'b0;
      aborted <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      header_done <= 1'b0;
      length_ready <= {length_ready[1] || length_ready[0], header_done};
      if (send_byte)
        byte_pending <= 1'b0;
      if (send_trailer)
        frame_active <= 1'b0;

      case (state)
        IDLE: begin
          if (locked)
            state <= SEARCH;
        end

        SEARCH: begin
          if (chip_valid && barker_end)
            search_symbols <= search_symbols + 1'b1;
          if (!locked) begin
            state <= IDLE;
            search_symbols <= '0;
            search_bits <= '0;
          end else if (bit_valid) begin
            sfd_shift <= sfd_next[15:1];
            if (search_bits != SFD_WAIT_BITS)
              search_bits <= search_bits + 1'b1;
            // compare only once 7 bits have filled the descrambler and 15 more the shift
            // register, because the zero fill and the first outputs after lock can match
            if (search_bits == SFD_WAIT_BITS && (sfd_next == SFD_LONG || sfd_next == SFD_SHORT)) begin
              state <= HEADER;
              frame_active <= 1'b1;
              short_preamble <= (sfd_next == SFD_SHORT);
              barker_dqpsk <= (sfd_next == SFD_SHORT);
            end
          end else if (search_symbols == 8'(SFD_TIMEOUT)) begin
            state <= DONE;
          end
        end

        HEADER: begin
          if (abort_frame) begin
            state <= DONE;
            frame_active <= 1'b0;
          end else if (bit_valid) begin
            header_count <= header_count + 1'b1;
            if (header_count < 6'd32) begin
              header_fields <= {data_bit, header_fields[31:1]};
              crc <= {crc[14:0], 1'b0} ^ ((crc[15] ^ data_bit) ? CRC_POLYNOMIAL : 16'd0);
            end else begin
              // the CRC is sent inverted, x^15 first
              crc <= {crc[14:0], 1'b0};
              if (data_bit == crc[15])
                crc_error <= 1'b1;
            end
            if (header_count == 6'd47) begin
              header_done <= 1'b1;
              state <= PSDU;
            end
          end
        end

        PSDU: begin
          if (header_done) begin
            packet_started <= 1'b1;
            case (rate)
              2'd0: bytes_left <= {4'd0, header_fields[31:19]};
              2'd1: bytes_left <= {3'd0, header_fields[31:18]};
              2'd2: bytes_left <= length_eleven_eighths >> 1;
              default: bytes_left <= length_eleven_eighths;
            endcase
            if (crc_error || !signal_supported) begin
              trailer_pending <= 1'b1;
              state <= DONE;
            end else begin
              barker_dqpsk <= (rate == 2'd1);
              cck_active <= rate[1];
              cck_eleven <= (rate == 2'd3);
            end
          end
          // the length extension bit takes one byte off
          if (length_ready[0] && header_fields[15])
            bytes_left <= bytes_left - 1'b1;

          // a pending last byte is still sent and counts as delivered
          if (abort_frame) begin
            trailer_pending <= 1'b1;
            aborted <= 1'b1;
            complete <= length_ready[1] && (bytes_left == '0);
            state <= DONE;
          end else if (length_ready[1] && bytes_left == '0) begin
            trailer_pending <= 1'b1;
            complete <= 1'b1;
            state <= DONE;
          end else if (bit_valid) begin
            byte_shift <= {data_bit, byte_shift[6:1]};
            byte_bits <= byte_bits + 1'b1;
            if (byte_bits == 3'd7) begin
              byte_pending <= 1'b1;
              byte_value <= {data_bit, byte_shift};
              bytes_left <= bytes_left - 1'b1;
            end
          end
        end

        DONE: begin
          // receive turned off while the trailer waits still marks the packet aborted
          if (abort_frame && trailer_pending)
            aborted <= 1'b1;
        end

        default: ;
      endcase

      if (send_trailer)
        trailer_pending <= 1'b0;
    end
  end

  // CCK chip position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cck_chip_index <= '0;
    else if (restart || !cck_active)
      cck_chip_index <= '0;
    else if (chip_valid)
      cck_chip_index <= cck_chip_index + 1'b1;
  end

  assign cck_last_chip = chip_valid && cck_active && (cck_chip_index == 3'd7);

  // frame packet
  assign send_burst = (burst_index != 3'd0);
  assign send_byte = byte_pending && !send_burst;
  assign send_trailer = trailer_pending && !send_burst && !byte_pending && (gap >= 4'(TRAILER_GAP - 1)) && packet_started;
  assign trailer = {branches_combined, !signal_supported, crc_error, aborted, complete};
  assign search_timeout = (state == SEARCH) && locked && !bit_valid && (search_symbols == 8'(SFD_TIMEOUT));
  assign header_aborted = (state == HEADER) && abort_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_index <= '0;
      gap <= '0;
      frame_valid <= 1'b0;
      frame_data <= '0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_done <= 1'b0;
      packet_done <= 1'b0;
      frame_trailer <= '0;
    end else if (restart) begin
      burst_index <= '0;
      gap <= '0;
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_done <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      frame_valid <= send_burst || send_byte || send_trailer;
      frame_first <= (burst_index == 3'd1);
      frame_last <= send_trailer;
      frame_done <= send_trailer || search_timeout || header_aborted;
      packet_done <= send_trailer;

      if (header_done && state == PSDU)
        burst_index <= 3'd1;
      else if (send_burst)
        burst_index <= (burst_index == 3'd5) ? 3'd0 : burst_index + 1'b1;

      if (send_burst || send_byte || send_trailer)
        gap <= '0;
      else if (gap != 4'hF)
        gap <= gap + 1'b1;

      if (send_burst) begin
        case (burst_index)
          3'd1: frame_data <= {5'b01000, short_preamble, (signal_supported && !crc_error) ? rate : 2'd0};
          3'd2: frame_data <= header_fields[7:0];
          3'd3: frame_data <= header_fields[15:8];
          3'd4: frame_data <= header_fields[23:16];
          default: frame_data <= header_fields[31:24];
        endcase
      end else if (send_byte) begin
        frame_data <= byte_value;
      end else if (send_trailer) begin
        frame_data <= trailer;
        frame_trailer <= trailer;
      end
    end
  end

endmodule
