module tm_sram_group #(
  parameter int MACROS = 8,
  parameter int WORDS = 128
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // access channel
  input  logic [MACROS-1:0] ren,
  input  logic [6:0]        raddr,
  output logic [6:0]        raddr_q,
  output logic [63:0]       rdata,
  input  logic [MACROS-1:0] wen,
  input  logic [6:0]        waddr,
  output logic [6:0]        waddr_q,
  input  logic [63:0]       wdata,
  output logic [63:0]       wdata_q,

  // update channel
  input  logic [MACROS-1:0] update_ren,
  input  logic [MACROS-1:0] update_wen,
  input  logic [6:0]        update_addr,
  output logic [6:0]        update_addr_q,
  input  logic              update_load,
  input  logic [63:0]       update_data,
  output logic [63:0]       update_word,

  input  logic [14:0]       bist_cmd,
  output logic [MACROS-1:0] bist_fail
);

  localparam int ADDR_BITS = (WORDS == 64) ? 6 : 7;
  localparam int SELECT_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;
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

  function automatic logic [SELECT_BITS-1:0] encode(input logic [MACROS-1:0] enables);
    logic [SELECT_BITS-1:0] index;
    index = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (enables[m]) begin
        index = index | SELECT_BITS'(m);
      end
    end
    return index;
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

  // access channel registers, kept free of bist multiplexers so that the user can take them as its own
  logic [MACROS-1:0] ren_q;
  logic [MACROS-1:0] wen_q;
  logic [6:0]        raddr_reg;
  logic [6:0]        waddr_reg;
  logic [63:0]       wdata_reg;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      ren_q <= '0;
      wen_q <= '0;
    end else begin
      ren_q <= ren;
      wen_q <= wen;
    end
  end

  always_ff @(posedge clk) begin
    raddr_reg <= raddr;
    waddr_reg <= waddr;
    wdata_reg <= wdata;
  end

  assign raddr_q = raddr_reg;
  assign waddr_q = waddr_reg;
  assign wdata_q = wdata_reg;

  // update channel registers, which the bist drives
  logic [MACROS-1:0] update_ren_q;
  logic [MACROS-1:0] update_wen_q;
  logic [6:0]        update_addr_reg;
  logic [63:0]       update_word_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ren_q <= '0;
      update_wen_q <= '0;
    end else if (bist_en) begin
      update_ren_q <= {MACROS{bist_ren && bist_in_range}};
      update_wen_q <= {MACROS{bist_wen && bist_in_range}};
    end else begin
      update_ren_q <= update_ren;
      update_wen_q <= update_wen;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      update_addr_reg <= bist_addr;
    end else begin
      update_addr_reg <= update_addr;
    end
  end

  assign update_addr_q = update_addr_reg;

  // read selects, one cycle behind the enables
  logic [SELECT_BITS-1:0] read_select_q;
  logic [SELECT_BITS-1:0] update_select_q;
  logic                   update_return_q;

  always_ff @(posedge clk) begin
    read_select_q <= encode(ren_q);
    update_select_q <= encode(update_ren_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_en) begin
      update_return_q <= 1'b0;
    end else begin
      update_return_q <= |update_ren_q;
    end
  end

  // expected word in the cycle in which the macro drives the read word
  // every background repeats every two bits, so the two low bits of the update word register, which
  // holds the background under bist, give the whole expected word one cycle later
  logic [1:0] check_pipe;
  logic [1:0] expected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[0], bist_en && bist_ren && bist_check && bist_in_range};
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= update_word_reg[1:0];
  end

  logic [63:0] expected;
  logic        check;

  assign expected = {32{expected_q}};
  assign check = check_pipe[1];

  // macros
  logic [MACROS-1:0][63:0] macro_rdata;
  logic [MACROS-1:0][63:0] read_word;
  logic [MACROS-1:0]       fail_q;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic                 macro_ren;
    logic                 macro_wen;
    logic [ADDR_BITS-1:0] macro_raddr;
    logic [ADDR_BITS-1:0] macro_waddr;
    logic [63:0]          macro_wdata;

    // one multiplexer level between the channel registers and the pins
    assign macro_ren = ren_q[m] || update_ren_q[m];
    assign macro_wen = wen_q[m] || update_wen_q[m];
    assign macro_raddr = update_ren_q[m] ? update_addr_reg[ADDR_BITS-1:0] : raddr_reg[ADDR_BITS-1:0];
    assign macro_waddr = update_wen_q[m] ? update_addr_reg[ADDR_BITS-1:0] : waddr_reg[ADDR_BITS-1:0];
    assign macro_wdata = update_wen_q[m] ? update_word_reg : wdata_reg;

    if (WORDS == 64) begin : g_words64
      fakeregfile_64x64 u_macro (
        .rdata_out (macro_rdata[m]),
        .raddr_in  (macro_raddr),
        .ren_in    (macro_ren),
        .rclk      (clk),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (macro_wen),
        .wclk      (clk)
      );
    end else begin : g_words128
      fakeregfile_128x64 u_macro (
        .rdata_out (macro_rdata[m]),
        .raddr_in  (macro_raddr),
        .ren_in    (macro_ren),
        .rclk      (clk),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (macro_wen),
        .wclk      (clk)
      );
    end

    // observation of the pins
    // under test_mode the fail bit takes the fold of every pin, because the
    // macro output is not known to the scan patterns
    logic observe;

    assign observe = macro_ren ^ macro_wen ^ (^macro_raddr) ^ (^macro_waddr) ^ (^macro_wdata);

    // the compare takes the macro output itself, so that no macro needs a read register of its own
    logic mismatch;

    assign mismatch = |(macro_rdata[m] ^ expected);

    always_ff @(posedge clk) begin
      if (test_mode) begin
        fail_q[m] <= observe;
      end else if (!rst_n || bist_clear) begin
        fail_q[m] <= 1'b0;
      end else if (check && mismatch) begin
        fail_q[m] <= 1'b1;
      end
    end

    // read word with the test bypass
    always_comb begin
      for (int i = 0; i < 64; i++) begin
        read_word[m][i] = test_mode ? wdata_reg[i] ^ fail_q[m] : macro_rdata[m][i];
      end
    end
  end

  assign bist_fail = fail_q;

  // access read data
  logic [63:0] rdata_reg;

  always_ff @(posedge clk) begin
    rdata_reg <= read_word[read_select_q];
  end

  assign rdata = rdata_reg;

  // update word
  // a load wins over a read that returns in the same cycle, so that a clear started by a flush is not
  // overwritten by a read requested just before it
  always_ff @(posedge clk) begin
    if (bist_en) begin
      update_word_reg <= background(bist_kind, bist_addr[0], bist_invert);
    end else if (update_load) begin
      update_word_reg <= update_data;
    end else if (update_return_q) begin
      update_word_reg <= read_word[update_select_q];
    end
  end

  assign update_word = update_word_reg;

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

  // request rules
  always_ff @(posedge clk) begin
    if (checking_q && rst_n && !bist_en) begin
      assert ((ren & (ren - 1'b1)) == '0);
      assert ((update_ren & (update_ren - 1'b1)) == '0);
      assert ((ren & update_ren) == '0);
      assert ((wen & update_wen) == '0);
      assert (!(|update_ren && |update_wen));
    end
  end

  // a 64-word macro has no word at address bit 6
  always_ff @(posedge clk) begin
    if (checking_q && rst_n && !bist_en && WORDS == 64) begin
      assert (!(|ren && raddr[6]));
      assert (!(|wen && waddr[6]));
      assert (!((|update_ren || |update_wen) && update_addr[6]));
    end
  end

endmodule
