// Register layout shared by the register file and the crossings

package bbrx_regs_pkg;

  // Register file reset values
  localparam logic [31:0] CFG0_RESET = 32'h4020_0C14;
  localparam logic [31:0] CFG1_RESET = 32'h2864_FC10;
  localparam logic [31:0] CFG2_RESET = 32'h0A08_0000;

  // Defined bits of one channel, which alone are stored and crossed
  localparam int CONFIG_BITS = 73;
  localparam int STATUS_BITS = 122;

  // Packing drops the reserved bits, and unpacking reads each field once, so most arguments are partly unused.
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic [CONFIG_BITS-1:0] pack_config(input logic [31:0] cfg0, input logic [31:0] cfg1,
                                                          input logic [31:0] cfg2);
    return {cfg2[28:24], cfg2[19:16], cfg2[10:0], cfg1[31:8], cfg1[4:0], cfg0[31:24], cfg0[22:16], cfg0[11:8],
            cfg0[4:0]};
  endfunction

  function automatic logic [31:0] config_word0(input logic [CONFIG_BITS-1:0] bits);
    return {bits[23:16], 1'b0, bits[15:9], 4'b0, bits[8:5], 3'b0, bits[4:0]};
  endfunction

  function automatic logic [31:0] config_word1(input logic [CONFIG_BITS-1:0] bits);
    return {bits[52:29], 3'b0, bits[28:24]};
  endfunction

  function automatic logic [31:0] config_word2(input logic [CONFIG_BITS-1:0] bits);
    return {3'b0, bits[72:68], 4'b0, bits[67:64], 5'b0, bits[63:53]};
  endfunction

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = pack_config(CFG0_RESET, CFG1_RESET, CFG2_RESET);

  // STATUS0 bits 7:2 are reserved
  function automatic logic [STATUS_BITS-1:0] pack_status(input logic [31:0] status0, input logic [31:0] status1,
                                                          input logic [31:0] status2, input logic [31:0] status3);
    return {status3, status2, status1, status0[31:8], status0[1:0]};
  endfunction

  function automatic logic [31:0] status_word(input logic [STATUS_BITS-1:0] bits, input logic [1:0] index);
    logic [31:0] word;
    case (index)
      2'd0:    word = {bits[25:2], 6'b0, bits[1:0]};
      2'd1:    word = bits[57:26];
      2'd2:    word = bits[89:58];
      default: word = bits[121:90];
    endcase
    return word;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
