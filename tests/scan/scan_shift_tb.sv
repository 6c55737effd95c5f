`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxCycles = 8192;
  localparam int Margin = 64;

  // both clocks at 100 MHz, apb_clk 2 ns behind clk
  logic clk;
  logic apb_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #2;
    forever begin
      #5;
      apb_clk = ~apb_clk;
    end
  end

  // shift controls, both resets held
  logic rst_n;
  logic apb_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // functional ports held quiet
  logic        arr_valid;
  logic [31:0] arr_data;
  logic [3:0]  dep_ready;
  logic [3:0]  hl_valid;
  logic [9:0]  hl_flow;
  logic [15:0] hl_length;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;

  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    arr_valid = 1'b0;
    arr_data = '0;
    dep_ready = '0;
    hl_valid = '0;
    hl_flow = '0;
    hl_length = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  huila_tm dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .arr_valid   (arr_valid),
    .arr_ready   (),
    .arr_data    (arr_data),
    .vrd_valid   (),
    .vrd_flow    (),
    .vrd_drop    (),
    .vrd_color   (),
    .dep0_valid  (),
    .dep0_ready  (dep_ready[0]),
    .dep0_flow   (),
    .dep0_length (),
    .dep1_valid  (),
    .dep1_ready  (dep_ready[1]),
    .dep1_flow   (),
    .dep1_length (),
    .dep2_valid  (),
    .dep2_ready  (dep_ready[2]),
    .dep2_flow   (),
    .dep2_length (),
    .dep3_valid  (),
    .dep3_ready  (dep_ready[3]),
    .dep3_flow   (),
    .dep3_length (),
    .hl0_valid   (hl_valid[0]),
    .hl0_ready   (),
    .hl0_flow    (hl_flow),
    .hl0_length  (hl_length),
    .hl1_valid   (hl_valid[1]),
    .hl1_ready   (),
    .hl1_flow    (hl_flow),
    .hl1_length  (hl_length),
    .hl2_valid   (hl_valid[2]),
    .hl2_ready   (),
    .hl2_flow    (hl_flow),
    .hl2_length  (hl_length),
    .hl3_valid   (hl_valid[3]),
    .hl3_ready   (),
    .hl3_flow    (hl_flow),
    .hl3_length  (hl_length),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // chain table from the netlist trace: valid in bit 31, parity in bit 16, length below
  logic [31:0] table_word [Chains];
  logic        traced [Chains];
  logic        parity [Chains];
  int          length [Chains];
  string       table_path;
  int          longest;

  // stream per chain: zeros until every chain is flushed, one walking one, then PRBS-31
  bit          sent [Chains][MaxCycles];
  logic [30:0] prbs [Chains];
  int          flush;
  int          cycles;

  // results
  logic        zero_level [Chains];
  int          walked [Chains];
  int          compared [Chains];
  int          mismatches [Chains];
  int          first_mismatch [Chains];
  int          passed;
  int          failed;
  logic        expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan: no chain table, give +chains=FILE");
    end
    $readmemh(table_path, table_word);

    longest = 0;
    for (int c = 0; c < Chains; c++) begin
      traced[c] = table_word[c][31];
      parity[c] = table_word[c][16];
      length[c] = int'(table_word[c][15:0]);
      if (traced[c] && length[c] > longest) begin
        longest = length[c];
      end
      prbs[c] = 31'h2545_f491 ^ (31'(c + 1) << 7);
      walked[c] = -1;
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // An untraced chain still shifts, so that the walking one shows what it really holds.
    if (longest == 0) begin
      longest = 1600;
    end
    flush = longest + Margin;
    cycles = flush + 1 + (longest + Margin) + longest;
    if (cycles > MaxCycles) begin
      $fatal(1, "scan: chains of %0d flops need %0d cycles, over %0d", longest, cycles, MaxCycles);
    end
    $display("scan: %0d shift cycles at 100 MHz, longest traced chain %0d flops", cycles, longest);

    for (int k = 0; k < cycles; k++) begin
      #1;
      for (int c = 0; c < Chains; c++) begin
        if (k < flush) begin
          sent[c][k] = 1'b0;
        end else if (k == flush) begin
          sent[c][k] = 1'b1;
        end else begin
          prbs[c] = {prbs[c][29:0], prbs[c][30] ^ prbs[c][27]};
          sent[c][k] = prbs[c][0];
        end
        scan_in[c] = sent[c][k];
      end

      // clk rises at 5 and apb_clk at 7, so the bit of edge k is out at 9
      #8;
      for (int c = 0; c < Chains; c++) begin
        if (k == flush - 1) begin
          zero_level[c] = scan_out[c];
        end
        if (k >= flush && walked[c] < 0 && scan_out[c] !== zero_level[c]) begin
          walked[c] = k - flush + 1;
        end
        if (traced[c] && length[c] > 0 && k >= length[c] - 1) begin
          expected = sent[c][k - length[c] + 1] ^ parity[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = k;
            end
          end
        end
      end
      #1;
      if (k % 1024 == 1023) begin
        $display("scan: %0d of %0d cycles", k + 1, cycles);
        $fflush();
      end
    end

    passed = 0;
    failed = 0;
    for (int c = 0; c < Chains; c++) begin
      if (traced[c] && mismatches[c] == 0 && walked[c] == length[c] && compared[c] > longest) begin
        passed++;
        $display("PASS chain %2d: %4d flops, parity %0d, walking one after %0d, %0d bits compared",
                 c, length[c], parity[c], walked[c], compared[c]);
      end else if (!traced[c] && walked[c] < 0) begin
        failed++;
        $display("FAIL chain %2d: not traced in the netlist, and no walking one at scan_out", c);
      end else if (!traced[c]) begin
        failed++;
        $display("FAIL chain %2d: not traced in the netlist, walking one after %0d", c, walked[c]);
      end else begin
        failed++;
        $display("FAIL chain %2d: %4d flops, parity %0d, walking one after %0d, %0d of %0d bits wrong, first at cycle %0d",
                 c, length[c], parity[c], walked[c], mismatches[c], compared[c], first_mismatch[c]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "FAIL scan shift through %0d chains", Chains);
    end
    $display("PASS scan shift through %0d chains", Chains);
    $finish;
  end

endmodule
