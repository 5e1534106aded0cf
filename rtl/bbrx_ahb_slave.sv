// AHB-Lite slave

module bbrx_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are taken alike, so only the transfer type's upper bit is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [11:2] access_addr,
  input  logic        access_ok,
  input  logic [31:0] access_data,

  output logic        write_valid,
  output logic [11:2] write_addr,
  output logic [3:0]  write_strobe,
  output logic [31:0] write_data
);

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [31:0] hwdata_q;

  logic        data_write_q;
  logic [11:2] data_addr_q;
  logic [3:0]  data_strobe_q;
  logic        apply_q;
  logic [11:2] apply_addr_q;
  logic [3:0]  apply_strobe_q;

  logic        transfer;
  logic        misaligned;
  logic        error;
  logic        read_wait;
  logic        waiting;
  logic        error_first;
  logic [3:0]  strobe;

  // Take an address phase
  assign transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign misaligned = (ahb_hsize == 3'd1 & ahb_haddr[0]) | (ahb_hsize == 3'd2 & (ahb_haddr[1:0] != 2'd0));
  assign error      = (ahb_hsize > 3'd2) | misaligned | ~access_ok;

  // A read in a write's data phase waits one cycle for the write data
  assign read_wait = ~ahb_hwrite & data_write_q;

  // Tell the response cycles apart
  assign waiting     = ~hreadyout_q & ~hresp_q;
  assign error_first = ~hreadyout_q & hresp_q;

  // Select the byte lanes
  always_comb begin
    case (ahb_hsize[1:0])
      2'd0:    strobe = 4'b0001 << ahb_haddr[1:0];
      2'd1:    strobe = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // Read the register of the address phase, or of the waiting read
  assign access_addr = waiting ? data_addr_q : ahb_haddr[11:2];

  // Respond
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else if (transfer & error) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b1;
    end else if (transfer & read_wait) begin
      hreadyout_q <= 1'b0;
      hresp_q     <= 1'b0;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q     <= error_first;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata_q <= '0;
    end else if (transfer & ~ahb_hwrite & error) begin
      hrdata_q <= '0;
    end else if ((transfer & ~ahb_hwrite & ~read_wait) | waiting) begin
      hrdata_q <= access_data;
    end
  end

  // Carry a write through its data phase to the register write
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write_q   <= 1'b0;
      data_addr_q    <= '0;
      data_strobe_q  <= '0;
      apply_q        <= 1'b0;
      apply_addr_q   <= '0;
      apply_strobe_q <= '0;
      hwdata_q       <= '0;
    end else begin
      data_write_q   <= transfer & ahb_hwrite & ~error;
      if (transfer) begin
        data_addr_q   <= ahb_haddr[11:2];
        data_strobe_q <= strobe;
      end
      apply_q        <= data_write_q;
      apply_addr_q   <= data_addr_q;
      apply_strobe_q <= data_strobe_q;
      hwdata_q       <= ahb_hwdata;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  assign write_valid  = apply_q;
  assign write_addr   = apply_addr_q;
  assign write_strobe = apply_strobe_q;
  assign write_data   = hwdata_q;

endmodule
