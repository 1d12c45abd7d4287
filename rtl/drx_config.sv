module drx_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        released,

  input  logic [7:0]  mac_cfg_data,
  input  logic        mac_cfg_valid,
  output logic        mac_cfg_ready,

  output logic        rx_enable,
  output logic [3:0]  branch_enable,
  output logic [3:0]  reader_hold,
  output logic [15:0] search_threshold,
  output logic [3:0]  proportional_shift,
  output logic [3:0]  integral_shift,
  output logic [3:0]  trim_shift,

  input  logic        rx_on,
  input  logic        frame_active,
  input  logic [3:0]  lane_reset,
  input  logic [3:0]  overrun,
  input  logic [3:0]  branches_combined,
  input  logic [7:0]  loop_latency_frame,
  input  logic [7:0]  loop_latency_last,
  input  logic [7:0]  frame_trailer,
  input  logic        frame_valid,
  input  logic        frame_last,
  input  logic [15:0] branch_status_0,
  input  logic [15:0] branch_status_1,
  input  logic [15:0] branch_status_2,
  input  logic [15:0] branch_status_3,
  input  logic [15:0] branch_freq_0,
  input  logic [15:0] branch_freq_1,
  input  logic [15:0] branch_freq_2,
  input  logic [15:0] branch_freq_3,

  output logic        status_valid,
  output logic [6:0]  status_address,
  output logic [15:0] status_data,
  input  logic        status_accept
);

  localparam logic [15:0] ID_VALUE = 16'hD8B4;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_LOOP_LATENCY = 7'h03;
  localparam logic [6:0] ADDRESS_FRAME_RESULT = 7'h04;
  localparam logic [6:0] ADDRESS_SEARCH_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDRESS_LOOP_GAIN = 7'h06;
  localparam logic [6:0] ADDRESS_BRANCH0 = 7'h08;
  localparam logic [6:0] ADDRESS_BRANCH1 = 7'h09;
  localparam logic [6:0] ADDRESS_BRANCH2 = 7'h0A;
  localparam logic [6:0] ADDRESS_BRANCH3 = 7'h0B;
  localparam logic [6:0] ADDRESS_FREQ0 = 7'h0C;
  localparam logic [6:0] ADDRESS_FREQ1 = 7'h0D;
  localparam logic [6:0] ADDRESS_FREQ2 = 7'h0E;
  localparam logic [6:0] ADDRESS_FREQ3 = 7'h0F;

  typedef enum logic [1:0] {
    COMMAND,
    WRITE_HIGH,
    WRITE_LOW
  } link_state_t;

  link_state_t link_state;
  logic        take;
  logic [6:0]  write_address;
  logic [7:0]  write_high;
  logic [15:0] write_value;
  logic        write_strobe;
  logic        read_strobe;
  logic [7:0]  frame_count;
  logic [7:0]  last_trailer;
  logic [15:0] read_value;

  // the synchronizer's release gates ready directly, so that ready rises on the
  // second core_clk edge after core_rst_n is released and not one edge later
  assign mac_cfg_ready = released && !status_valid;
  assign take = mac_cfg_valid && mac_cfg_ready;
  assign read_strobe = take && link_state == COMMAND && !mac_cfg_data[7];
  assign write_strobe = take && link_state == WRITE_LOW;
  assign write_value = {write_high, mac_cfg_data};

  // command parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= COMMAND;
      write_address <= 7'd0;
      write_high <= 8'd0;
    end else if (take) begin
      case (link_state)
        COMMAND: begin
          if (mac_cfg_data[7]) begin
            link_state <= WRITE_HIGH;
            write_address <= mac_cfg_data[6:0];
          end
        end
        WRITE_HIGH: begin
          link_state <= WRITE_LOW;
          write_high <= mac_cfg_data;
        end
        default: begin
          link_state <= COMMAND;
        end
      endcase
    end
  end

  // read-write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      branch_enable <= 4'hF;
      reader_hold <= 4'h0;
      search_threshold <= 16'h0040;
      proportional_shift <= 4'h4;
      integral_shift <= 4'h6;
      trim_shift <= 4'h7;
    end else if (write_strobe) begin
      case (write_address)
        ADDRESS_CONTROL: begin
          rx_enable <= write_value[0];
          branch_enable <= write_value[7:4];
          reader_hold <= write_value[11:8];
        end
        ADDRESS_SEARCH_THRESHOLD: begin
          search_threshold <= write_value;
        end
        ADDRESS_LOOP_GAIN: begin
          proportional_shift <= write_value[3:0];
          integral_shift <= write_value[7:4];
          trim_shift <= write_value[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // frames finished
  // the trailer is taken on the same edge as the count, so a read never pairs
  // one frame's trailer with the count of the frame before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 8'd0;
      last_trailer <= 8'd0;
    end else if (frame_valid && frame_last) begin
      frame_count <= frame_count + 8'd1;
      last_trailer <= frame_trailer;
    end
  end

  // register map
  always_comb begin
    case (mac_cfg_data[6:0])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {4'h0, reader_hold, branch_enable, 3'b000, rx_enable};
      ADDRESS_STATUS: read_value = {2'b00, branches_combined, overrun, lane_reset, frame_active, rx_on};
      ADDRESS_LOOP_LATENCY: read_value = {loop_latency_frame, loop_latency_last};
      ADDRESS_FRAME_RESULT: read_value = {frame_count, last_trailer};
      ADDRESS_SEARCH_THRESHOLD: read_value = search_threshold;
      ADDRESS_LOOP_GAIN: read_value = {4'h0, trim_shift, integral_shift, proportional_shift};
      ADDRESS_BRANCH0: read_value = branch_status_0;
      ADDRESS_BRANCH1: read_value = branch_status_1;
      ADDRESS_BRANCH2: read_value = branch_status_2;
      ADDRESS_BRANCH3: read_value = branch_status_3;
      ADDRESS_FREQ0: read_value = branch_freq_0;
      ADDRESS_FREQ1: read_value = branch_freq_1;
      ADDRESS_FREQ2: read_value = branch_freq_2;
      ADDRESS_FREQ3: read_value = branch_freq_3;
      default: read_value = 16'h0000;
    endcase
  end

  // answer held for drx_mac_out
  // the address and data stay unchanged until status_accept, which comes
  // with the last byte of the status packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_address <= 7'd0;
      status_data <= 16'h0000;
    end else if (read_strobe) begin
      status_valid <= 1'b1;
      status_address <= mac_cfg_data[6:0];
      status_data <= read_value;
    end else if (status_accept) begin
      status_valid <= 1'b0;
    end
  end

endmodule
