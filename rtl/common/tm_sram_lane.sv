module tm_sram_lane #(
  parameter int WORDS = 128,
  parameter int WRITERS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // read request, registered here
  input  logic                           ren,
  input  logic [6:0]                     raddr,

  // write request, the writer that drives this macro in the next cycle
  input  logic [WRITERS-1:0]             wsel,

  // writer registers, common to all macros of the group
  input  logic [WRITERS-1:0][6:0]        lane_waddr,
  input  logic [WRITERS-1:0][63:0]       lane_wdata,
  input  logic [WRITERS-1:0][63:0]       lane_wmask,

  // clear and bist writes, from common registers
  input  logic                           fill,
  input  logic [6:0]                     fill_waddr,
  input  logic [63:0]                    fill_wdata,

  // read word, registered by the readers after their bank multiplexer
  // under test_mode it is the bypass word with the observe bits laid over it
  input  logic [63:0]                    bypass_word,
  output logic [63:0]                    rdata,

  // bist
  // the caller aligns check and expected with the macro output, and drives
  // the bist writes through the fill registers
  // verilator lint_off UNUSEDSIGNAL
  input  logic [14:0]                    bist_cmd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           bist_check,
  input  logic [63:0]                    bist_expected,
  output logic                           bist_fail
);

  localparam int ADDR_BITS = (WORDS == 64) ? 6 : 7;

  // bist command fields
  logic       bist_en;
  logic       bist_ren;
  logic       bist_clear;
  logic [6:0] bist_addr;
  logic       bist_in_range;

  assign bist_en = bist_cmd[0];
  assign bist_ren = bist_cmd[2];
  assign bist_clear = bist_cmd[4];
  assign bist_addr = bist_cmd[14:8];
  assign bist_in_range = (WORDS == 128) || !bist_addr[6];

  // input registers of this macro
  logic                 ren_q;
  logic [ADDR_BITS-1:0] raddr_q;
  logic [WRITERS-1:0]   wsel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wsel_q <= '0;
    end else if (bist_en) begin
      ren_q <= bist_ren && bist_in_range;
      wsel_q <= '0;
    end else begin
      ren_q <= ren;
      wsel_q <= wsel;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      raddr_q <= bist_addr[ADDR_BITS-1:0];
    end else begin
      raddr_q <= raddr[ADDR_BITS-1:0];
    end
  end

  // one and-or level between the registers and the write pins
  logic                 macro_wen;
  logic [ADDR_BITS-1:0] macro_waddr;
  logic [63:0]          macro_wdata;
  logic [63:0]          macro_wmask;
  logic [ADDR_BITS-1:0] writer_waddr;

  // the writer's address goes through a variable of its own, because some
  // simulators take no part select after a variable index
  always_comb begin
    macro_wen = fill;
    macro_waddr = {ADDR_BITS{fill}} & fill_waddr[ADDR_BITS-1:0];
    macro_wdata = {64{fill}} & fill_wdata;
    macro_wmask = {64{fill}};
    writer_waddr = '0;
    for (int w = 0; w < WRITERS; w++) begin
      writer_waddr = ADDR_BITS'(lane_waddr[w]);
      macro_wen = macro_wen | wsel_q[w];
      macro_waddr = macro_waddr | ({ADDR_BITS{wsel_q[w]}} & writer_waddr);
      macro_wdata = macro_wdata | ({64{wsel_q[w]}} & lane_wdata[w]);
      macro_wmask = macro_wmask | ({64{wsel_q[w]}} & lane_wmask[w]);
    end
  end

  // macro
  logic [63:0] macro_rdata;

  if (WORDS == 64) begin : g_words64
    fakeregfile_64x64 u_macro (
      .rdata_out (macro_rdata),
      .raddr_in  (raddr_q),
      .ren_in    (ren_q),
      .rclk      (clk),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  (macro_wmask),
      .wen_in    (macro_wen),
      .wclk      (clk)
    );
  end else begin : g_words128
    fakeregfile_128x64 u_macro (
      .rdata_out (macro_rdata),
      .raddr_in  (raddr_q),
      .ren_in    (ren_q),
      .rclk      (clk),
      .waddr_in  (macro_waddr),
      .wdata_in  (macro_wdata),
      .wmask_in  (macro_wmask),
      .wen_in    (macro_wen),
      .wclk      (clk)
    );
  end

  // observation of the macro inputs, in two folds
  // The pins of one mask field share a net, and an even count of them would
  // cancel in a plain parity, so each mask pin is gated by a bit of the bypass
  // word before the fold. The gate bit is taken half a word away, because a
  // writer may hold the bits of a field constant in its own word. Two data
  // pins can share a net as well, and the data halves keep them apart.
  logic [1:0] observe;
  logic       observe_q;
  logic       fail_q;

  assign observe[0] = ren_q ^ (^raddr_q) ^ macro_wen ^ (^macro_waddr) ^ (^macro_wdata[31:0]);
  assign observe[1] = (^macro_wdata[63:32]) ^ (^(macro_wmask & {bypass_word[31:0], bypass_word[63:32]}));

  always_ff @(posedge clk) begin
    observe_q <= observe[0];
  end

  // read word with the test bypass
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      rdata[i] = test_mode ? bypass_word[i] ^ ((i % 2 == 1) ? fail_q : observe_q) : macro_rdata[i];
    end
  end

  // sticky compare of this macro's own word
  // under test_mode the fail bit takes the second fold instead, because the
  // macro output is not known to the scan patterns
  logic mismatch;

  assign mismatch = |(macro_rdata ^ bist_expected);

  always_ff @(posedge clk) begin
    if (test_mode) begin
      fail_q <= observe[1];
    end else if (!rst_n || bist_clear) begin
      fail_q <= 1'b0;
    end else if (bist_check && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // registers start random in simulation, so the checks below wait for the
  // first reset. The flop has no load in synthesis, which ignores assertions.
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking_q <= 1'b1;
    end
  end

  // one writer at a time, and no word beyond a 64-word macro
  // the sources are tested by arithmetic, because some simulators get
  // $onehot0 wrong on a concatenation
  logic [WRITERS:0] write_sources;

  assign write_sources = {wsel_q, fill};

  always_ff @(posedge clk) begin
    if (checking_q && rst_n) begin
      assert ((write_sources & (write_sources - (WRITERS + 1)'(1))) == '0);
    end
    if (checking_q && rst_n && !bist_en && WORDS == 64) begin
      assert (!(ren && raddr[6]));
    end
  end

endmodule
