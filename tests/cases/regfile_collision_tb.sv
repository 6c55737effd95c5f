`timescale 1ns/1ps

module regfile_collision_tb;

  logic        clk;
  logic        rst_n;
  logic [6:0]  raddr;
  logic        ren;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic        wen;
  logic [63:0] rdata;
  string       kind;

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .wclk      (clk)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // The read enable is high from the start, through the reset, as a read
  // register stuck at one would hold it. The good case then writes another
  // address, the bad case the address under read. +unannounced leaves the
  // release unannounced to the model, as a bench that does not set it.
  initial begin
    if (!$value$plusargs("case=%s", kind)) begin
      kind = "bad";
    end
    rst_n = 1'b0;
    ren = 1'b1;
    raddr = 7'd5;
    wen = 1'b0;
    waddr = 7'd0;
    wdata = 64'h0123_4567_89ab_cdef;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (!$test$plusargs("unannounced")) begin
      fakeregfile_reset::released = 1'b1;
    end
    repeat (2) @(negedge clk);
    wen = 1'b1;
    waddr = kind == "bad" ? 7'd5 : 7'd6;
    @(negedge clk);
    wen = 1'b0;
    repeat (3) @(negedge clk);
    $display("regfile collision case %s: no collision flagged", kind);
    $finish;
  end

endmodule
