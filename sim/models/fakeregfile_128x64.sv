`ifndef FAKEREGFILE_RESET_PACKAGE
`define FAKEREGFILE_RESET_PACKAGE
// set by a testbench at the release of its core reset
package fakeregfile_reset;
  bit released = 1'b0;
endpackage
`endif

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
  logic        armed;
  int unsigned quiet_edges;
  logic        collision;
  string       stuck_name;

  // gate-level netlists escape instance names, so backslashes and spaces
  // are dropped before a name is compared
  function automatic string plain(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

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
      stuck = contains(plain($sformatf("%m")), plain(stuck_name));
    end
    if (stuck) begin
      $display("%m: read bit 5 stuck at one");
    end
  end

  // The collision check is armed at the first edge after the bench's core reset
  // is released, by which time the wrapper has held both enables low. A model cannot
  // see the reset, and registers start random or unknown in gate-level and
  // four-state simulation, so the bench sets fakeregfile_reset::released at the
  // release. A bench that does not is covered only once both enables have been low
  // at eight edges in a row, which a read enable stuck high never allows.
  initial begin
    armed = 1'b0;
    quiet_edges = 0;
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0 || wen_in !== 1'b0) begin
      quiet_edges <= 0;
    end else if (quiet_edges < 8) begin
      quiet_edges <= quiet_edges + 1;
    end
    if (fakeregfile_reset::released || (quiet_edges == 7 && ren_in === 1'b0 && wen_in === 1'b0)) begin
      armed <= 1'b1;
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read that meets a write of its address returns the old word inverted,
  // standing in for the undefined word of the macro
  assign collision = ren_in && wen_in && waddr_in == raddr_in;

  always @(posedge rclk) begin
    if (ren_in) begin
      assert (!(armed && collision))
        else $error("%m: read and write of address %0d on one edge", raddr_in);
      read_word <= collision ? ~memory[raddr_in] : memory[raddr_in];
    end
  end

  assign rdata_out = stuck ? (read_word | 64'h20) : read_word;

endmodule
