module tm_sram #(
  parameter int WORDS = 128,
  parameter int MASK_GROUP = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic [14:0] bist_cmd,
  output logic        bist_fail
);

  localparam int ADDR_BITS = (WORDS == 64) ? 6 : 7;
  localparam int MASK_BITS = 64 / MASK_GROUP;
  localparam logic [63:0] COLUMNS = 64'hAAAA_AAAA_AAAA_AAAA;

  function automatic logic [63:0] background(input logic [1:0] kind, input logic row, input logic invert);
    logic [63:0] word;
    case (kind)
      2'd0: word = '0;
      2'd1: word = COLUMNS ^ {64{row}};
      2'd2: word = COLUMNS;
      default: word = {64{row}};
    endcase
    return word ^ {64{invert}};
  endfunction

  // bist command fields
  logic       bist_en;
  logic       bist_wen;
  logic       bist_ren;
  logic       bist_check;
  logic       bist_clear;
  logic       bist_invert;
  logic [1:0] bist_kind;
  logic [6:0] bist_addr;
  logic       bist_in_range;

  assign bist_en = bist_cmd[0];
  assign bist_wen = bist_cmd[1];
  assign bist_ren = bist_cmd[2];
  assign bist_check = bist_cmd[3];
  assign bist_clear = bist_cmd[4];
  assign bist_invert = bist_cmd[5];
  assign bist_kind = bist_cmd[7:6];
  assign bist_addr = bist_cmd[14:8];
  assign bist_in_range = (WORDS == 128) || !bist_addr[6];

  // mask groups
  logic [MASK_BITS-1:0] mask_select;
  logic [63:0]          mask_expand;

  always_comb begin
    for (int g = 0; g < MASK_BITS; g++) begin
      mask_select[g] = wmask[g * MASK_GROUP];
    end
  end

  // input registers, which drive the macro pins
  logic                 ren_q;
  logic                 wen_q;
  logic [ADDR_BITS-1:0] raddr_q;
  logic [ADDR_BITS-1:0] waddr_q;
  logic [63:0]          wdata_q;
  logic [MASK_BITS-1:0] wmask_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else if (bist_en) begin
      ren_q <= bist_ren && bist_in_range;
      wen_q <= bist_wen && bist_in_range;
    end else begin
      ren_q <= ren;
      wen_q <= wen;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      raddr_q <= bist_addr[ADDR_BITS-1:0];
      waddr_q <= bist_addr[ADDR_BITS-1:0];
      wdata_q <= background(bist_kind, bist_addr[0], bist_invert);
      wmask_q <= '1;
    end else begin
      raddr_q <= raddr[ADDR_BITS-1:0];
      waddr_q <= waddr[ADDR_BITS-1:0];
      wdata_q <= wdata;
      wmask_q <= mask_select;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      mask_expand[i] = wmask_q[i / MASK_GROUP];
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
      .waddr_in  (waddr_q),
      .wdata_in  (wdata_q),
      .wmask_in  (mask_expand),
      .wen_in    (wen_q),
      .wclk      (clk)
    );
  end else begin : g_words128
    fakeregfile_128x64 u_macro (
      .rdata_out (macro_rdata),
      .raddr_in  (raddr_q),
      .ren_in    (ren_q),
      .rclk      (clk),
      .waddr_in  (waddr_q),
      .wdata_in  (wdata_q),
      .wmask_in  (mask_expand),
      .wen_in    (wen_q),
      .wclk      (clk)
    );
  end

  // read data register with test bypass
  logic [63:0] rdata_q;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      rdata_q <= wdata_q;
    end else begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

  // expected word, delayed by the read latency
  logic [2:0]       check_pipe;
  logic [2:0]       row_pipe;
  logic [2:0]       invert_pipe;
  logic [2:0] [1:0] kind_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[1:0], bist_en && bist_ren && bist_check && bist_in_range};
    end
  end

  always_ff @(posedge clk) begin
    row_pipe <= {row_pipe[1:0], bist_addr[0]};
    invert_pipe <= {invert_pipe[1:0], bist_invert};
    kind_pipe <= {kind_pipe[1:0], bist_kind};
  end

  // sticky compare
  logic [63:0] expected;
  logic        mismatch;
  logic        fail_q;

  assign expected = background(kind_pipe[2], row_pipe[2], invert_pipe[2]);
  assign mismatch = |(rdata_q ^ expected);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_pipe[2] && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // registers start random in simulation, so the checks wait for the first
  // reset. The flop has no load in synthesis, which ignores assertions.
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking_q <= 1'b1;
    end
  end

  // a group shares one mask bit, so its bits must agree
  logic mask_uniform;

  always_comb begin
    mask_uniform = 1'b1;
    for (int i = 0; i < 64; i++) begin
      if (wmask[i] != mask_select[i / MASK_GROUP]) begin
        mask_uniform = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && rst_n && wen && !bist_en) begin
      assert (mask_uniform);
    end
  end

  // a 64-word macro has no word at address bit 6
  always_ff @(posedge clk) begin
    if (checking_q && rst_n && !bist_en && WORDS == 64) begin
      assert (!(ren && raddr[6]));
      assert (!(wen && waddr[6]));
    end
  end

endmodule
