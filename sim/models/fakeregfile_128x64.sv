module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        stuck;
  string       stuck_name;

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault injection by plusarg
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_stuck=%s", stuck_name)) begin
      stuck = contains($sformatf("%m"), stuck_name);
    end
    if (stuck) begin
      $display("%m: read bit 5 stuck at one");
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the old word is returned on a collision
  always @(posedge rclk) begin
    if (ren_in) begin
      assert (!(wen_in && waddr_in == raddr_in))
        else $error("%m: read and write of address %0d on one edge", raddr_in);
      read_word <= memory[raddr_in];
    end
  end

  assign rdata_out = stuck ? (read_word | 64'h20) : read_word;

endmodule
