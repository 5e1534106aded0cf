// AHB-Lite master for the testbench

module bbrx_ahb_master (
  input  logic        hclk,
  input  var real     drive_delay,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          id;
    int          foreign_wait;
  } beat_t;

  beat_t pending[$];
  beat_t address_beat;
  beat_t data_beat;
  logic last_ready;
  int foreign_left;
  int next_id;
  logic [31:0] noise;

  logic        done[int];
  logic [31:0] result_data[int];
  logic        result_error[int];

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    address_beat = '0;
    data_beat = '0;
    last_ready = 1'b1;
    foreign_left = 0;
    next_id = 1;
    noise = 32'h1234_5678;
  end

  // Step the bus once per cycle, just after the edge
  always @(posedge hclk) begin
    #(drive_delay);
    step();
  end

  function automatic logic [31:0] scramble();
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    return noise;
  endfunction

  function automatic void step();
    logic ready;
    logic [31:0] value;

    // Start the data phase of an accepted address phase
    if (last_ready) begin
      data_beat = address_beat;
      foreign_left = (!data_beat.sel && data_beat.trans[1]) ? data_beat.foreign_wait : 0;
    end

    // Take the bus ready from the slave that owns the data phase
    if (data_beat.sel)
      ready = hreadyout;
    else if (foreign_left > 0) begin
      ready = 1'b0;
      foreign_left--;
    end else
      ready = 1'b1;

    value = scramble();
    hwdata = (data_beat.sel && data_beat.write && data_beat.trans[1]) ? data_beat.wdata : value;

    // Record a completed transfer of this slave
    if (ready && data_beat.sel && data_beat.trans[1] && data_beat.id != 0) begin
      done[data_beat.id] = 1'b1;
      result_data[data_beat.id] = hrdata;
      result_error[data_beat.id] = hresp;
    end

    // Present the next address phase
    if (last_ready) begin
      if (pending.size() > 0)
        address_beat = pending.pop_front();
      else begin
        value = scramble();
        address_beat = '0;
        address_beat.sel = value[0];
        address_beat.trans = IDLE;
        address_beat.addr = value[12:1];
        address_beat.write = value[13];
        address_beat.size = {1'b0, value[15:14]};
      end
    end
    hsel = address_beat.sel;
    htrans = address_beat.trans;
    haddr = address_beat.addr;
    hwrite = address_beat.write;
    hsize = address_beat.size;
    hready = ready;
    last_ready = ready;
  endfunction

  // Queue one beat and return its transfer number
  function automatic int push(logic sel, logic [1:0] trans, logic [11:0] addr, logic write,
                              logic [2:0] size, logic [31:0] wdata, int foreign_wait = 0);
    beat_t beat;
    beat.sel = sel;
    beat.trans = trans;
    beat.addr = addr;
    beat.write = write;
    beat.size = size;
    beat.wdata = wdata;
    beat.foreign_wait = foreign_wait;
    beat.id = (sel && trans[1]) ? next_id : 0;
    if (sel && trans[1])
      next_id++;
    pending.push_back(beat);
    return beat.id;
  endfunction

  task automatic wait_done(int id, output logic [31:0] data, output logic error);
    while (!done.exists(id))
      @(posedge hclk);
    data = result_data[id];
    error = result_error[id];
    done.delete(id);
    result_data.delete(id);
    result_error.delete(id);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output logic error, input logic [2:0] size = 3'd2);
    int id;
    logic [31:0] unused;
    id = push(1'b1, NONSEQ, addr, 1'b1, size, data);
    wait_done(id, unused, error);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output logic error, input logic [2:0] size = 3'd2);
    int id;
    id = push(1'b1, NONSEQ, addr, 1'b0, size, '0);
    wait_done(id, data, error);
  endtask

  // Wait until every queued beat has been presented
  task automatic drain();
    while (pending.size() > 0)
      @(posedge hclk);
    @(posedge hclk);
    @(posedge hclk);
  endtask

endmodule
