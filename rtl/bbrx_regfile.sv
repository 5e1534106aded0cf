// Register file

module bbrx_regfile
  import bbrx_regs_pkg::*;
#(
  parameter int CHANNELS = 2
) (
  input  logic                            hclk,
  input  logic                            hresetn,

  input  logic [11:2]                     access_addr,
  output logic                            access_ok,
  output logic [31:0]                     access_data,

  input  logic                            write_valid,
  input  logic [11:2]                     write_addr,
  input  logic [3:0]                      write_strobe,
  input  logic [31:0]                     write_data,

  input  logic                            core_in_reset,
  input  logic                            transfer_busy,
  input  logic [CHANNELS*STATUS_BITS-1:0] status,
  output logic [CHANNELS*CONFIG_BITS-1:0] config_bits,
  output logic                            config_send,
  output logic [CHANNELS-1:0]             abort_set
);

  localparam logic [31:0] BLOCK_ID = 32'h4252_5831;

  logic [3:0]             access_page;
  logic [5:0]             access_offset;
  logic                   global_hit;
  logic                   channel_hit;
  logic [31:0]            global_word;
  logic [31:0]            channel_word [CHANNELS];

  logic [3:0]             write_page;
  logic [5:0]             write_offset;
  logic [31:0]            lane_mask;
  logic [CHANNELS-1:0]    channel_write;

  logic [CONFIG_BITS-1:0] config_q [CHANNELS];
  logic [CONFIG_BITS-1:0] config_next [CHANNELS];

  // Decode the access
  assign access_page   = access_addr[11:8];
  assign access_offset = access_addr[7:2];
  assign global_hit    = (access_page == 4'd0) & (access_offset < 6'd3);
  assign channel_hit   = (access_page != 4'd0) & (access_page <= 4'(CHANNELS)) & (access_offset < 6'd8);
  assign access_ok     = global_hit | (channel_hit & ~core_in_reset);

  // Decode the write
  assign write_page   = write_addr[11:8];
  assign write_offset = write_addr[7:2];
  assign lane_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign config_send  = write_valid & (write_page != 4'd0) & (write_offset < 6'd4);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [31:0] stored [3];
    logic [31:0] merged [3];
    logic [31:0] status_read;

    assign channel_write[c] = write_valid & (write_page == 4'(c + 1));
    assign abort_set[c]     = channel_write[c] & (write_offset == 6'd3) & write_strobe[0] & write_data[0];

    // Merge the written lanes into the addressed register
    assign stored[0] = config_word0(config_q[c]);
    assign stored[1] = config_word1(config_q[c]);
    assign stored[2] = config_word2(config_q[c]);

    for (genvar r = 0; r < 3; r++) begin : g_register
      logic hit;

      assign hit       = channel_write[c] & (write_offset == 6'(r));
      assign merged[r] = hit ? (stored[r] & ~lane_mask) | (write_data & lane_mask) : stored[r];
    end

    assign config_next[c] = pack_config(merged[0], merged[1], merged[2]);

    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        config_q[c] <= CONFIG_RESET;
      end else begin
        config_q[c] <= config_next[c];
      end
    end

    assign config_bits[c*CONFIG_BITS +: CONFIG_BITS] = config_q[c];

    // Read the registers of this channel, with a write of this cycle already applied
    assign status_read = status_word(status[c*STATUS_BITS +: STATUS_BITS], access_offset[1:0]);

    always_comb begin
      case (access_offset[2:0])
        3'd0:    channel_word[c] = config_word0(config_next[c]);
        3'd1:    channel_word[c] = config_word1(config_next[c]);
        3'd2:    channel_word[c] = config_word2(config_next[c]);
        3'd3:    channel_word[c] = 32'd0;
        default: channel_word[c] = status_read;
      endcase
    end
  end

  // Read the global registers
  always_comb begin
    case (access_offset[1:0])
      2'd0:    global_word = BLOCK_ID;
      2'd1:    global_word = 32'(CHANNELS);
      default: global_word = {30'd0, transfer_busy, core_in_reset};
    endcase
  end

  always_comb begin
    access_data = 32'd0;
    if (global_hit) begin
      access_data = global_word;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_hit & (access_page == 4'(c + 1))) begin
        access_data = channel_word[c];
      end
    end
  end

endmodule
