module tb_apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 4000;

  // outcome of the last access
  logic [31:0] last_rdata;
  logic        last_error;
  logic        last_aborted;
  int          accesses;
  logic        busy;

  // core cycles at the start of the last setup phase and at its completion,
  // and the time of the apb edge that ended the setup phase
  longint      setup_cycle;
  longint      completed_cycle;
  realtime     setup_end;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    last_rdata = '0;
    last_error = 1'b0;
    last_aborted = 1'b0;
    accesses = 0;
    busy = 1'b0;
    setup_cycle = 0;
    completed_cycle = 0;
    setup_end = 0.0;
  end

  // An access in progress when apb_rst_n falls is abandoned, as a master
  // in the same reset domain would do, and reported as aborted.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata);
    int waited;
    busy = 1'b1;
    last_aborted = 1'b0;
    last_error = 1'b0;
    last_rdata = '0;
    @(posedge apb_clk);
    setup_cycle = huila_tm_tb.cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    @(posedge apb_clk);
    setup_end = $realtime;
    if (!apb_rst_n) begin
      last_aborted = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          last_aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        waited++;
        if (waited >= WAIT_LIMIT) begin
          huila_tm_tb.fail($sformatf("apb access to 0x%04h never completed", address));
          last_aborted = 1'b1;
          break;
        end
      end
      completed_cycle = huila_tm_tb.cycle;
      if (!last_aborted) begin
        last_rdata = apb_prdata;
        last_error = apb_pslverr;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    accesses++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata);
    access(1'b1, address, wdata);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] rdata);
    access(1'b0, address, 32'h0);
    rdata = last_rdata;
  endtask

  // checked forms
  task automatic write_ok(input logic [15:0] address, input logic [31:0] wdata);
    write(address, wdata);
    if (last_aborted || last_error) begin
      huila_tm_tb.fail($sformatf("apb write 0x%04h = 0x%08h: error %0b aborted %0b", address, wdata, last_error, last_aborted));
    end
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] rdata);
    read(address, rdata);
    if (last_aborted || last_error) begin
      huila_tm_tb.fail($sformatf("apb read 0x%04h: error %0b aborted %0b", address, last_error, last_aborted));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_ok(address, value);
    if ((value & mask) !== (expected & mask)) begin
      huila_tm_tb.fail($sformatf("apb read 0x%04h = 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask));
    end
  endtask

  // protocol checks
  always @(posedge apb_clk) begin
    if (apb_rst_n && apb_psel && apb_penable) begin
      if ($isunknown(apb_pready)) begin
        huila_tm_tb.fail("apb_pready unknown in the access phase");
      end else if (apb_pready && $isunknown(apb_pslverr)) begin
        huila_tm_tb.fail("apb_pslverr unknown at completion");
      end else if (apb_pready && !apb_pwrite && !apb_pslverr && $isunknown(apb_prdata)) begin
        huila_tm_tb.fail($sformatf("apb_prdata unknown at completion of a read of 0x%04h", apb_paddr));
      end
    end
  end

endmodule
