`timescale 1ns/1ps

module huila_tm_xcheck_tb;

  logic        clk;
  logic        rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        arr_valid;
  logic        arr_ready;
  logic [31:0] arr_data;
  logic        vrd_valid;
  logic [9:0]  vrd_flow;
  logic        vrd_drop;
  logic [1:0]  vrd_color;
  logic [3:0]  dep_valid;
  logic [3:0]  dep_ready;
  logic [9:0]  dep_flow [4];
  logic [15:0] dep_length [4];
  logic [3:0]  hl_valid;
  logic [3:0]  hl_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  huila_tm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .arr_valid    (arr_valid),
    .arr_ready    (arr_ready),
    .arr_data     (arr_data),
    .vrd_valid    (vrd_valid),
    .vrd_flow     (vrd_flow),
    .vrd_drop     (vrd_drop),
    .vrd_color    (vrd_color),
    .dep0_valid   (dep_valid[0]),
    .dep0_ready   (dep_ready[0]),
    .dep0_flow    (dep_flow[0]),
    .dep0_length  (dep_length[0]),
    .dep1_valid   (dep_valid[1]),
    .dep1_ready   (dep_ready[1]),
    .dep1_flow    (dep_flow[1]),
    .dep1_length  (dep_length[1]),
    .dep2_valid   (dep_valid[2]),
    .dep2_ready   (dep_ready[2]),
    .dep2_flow    (dep_flow[2]),
    .dep2_length  (dep_length[2]),
    .dep3_valid   (dep_valid[3]),
    .dep3_ready   (dep_ready[3]),
    .dep3_flow    (dep_flow[3]),
    .dep3_length  (dep_length[3]),
    .hl0_valid    (hl_valid[0]),
    .hl0_ready    (hl_ready[0]),
    .hl0_flow     (10'd0),
    .hl0_length   (16'd0),
    .hl1_valid    (hl_valid[1]),
    .hl1_ready    (hl_ready[1]),
    .hl1_flow     (10'd0),
    .hl1_length   (16'd0),
    .hl2_valid    (hl_valid[2]),
    .hl2_ready    (hl_ready[2]),
    .hl2_flow     (10'd0),
    .hl2_length   (16'd0),
    .hl3_valid    (hl_valid[3]),
    .hl3_ready    (hl_ready[3]),
    .hl3_flow     (10'd0),
    .hl3_length   (16'd0),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // the core clock runs at the functional rate, the apb clock off its edges
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.37;
    forever #5 apb_clk = ~apb_clk;
  end

  // every input known, no traffic
  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    arr_valid = 1'b0;
    arr_data = 32'h0;
    dep_ready = 4'hf;
    hl_valid = 4'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'h0;
    apb_pwdata = 32'h0;
  end

  int unknowns;

  task automatic check_controls(input string when);
    logic [13:0] controls;
    controls = {arr_ready, vrd_valid, dep_valid, hl_ready, apb_pready, apb_pslverr};
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("XCHECK unknown control output %s: arr_ready %b vrd_valid %b dep_valid %b hl_ready %b apb_pready %b apb_pslverr %b",
                 when, arr_ready, vrd_valid, dep_valid, hl_ready, apb_pready, apb_pslverr);
      end
    end
  endtask

  initial begin
    int waited;
    unknowns = 0;

    // both resets, released away from the edges
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // the sram clear ends when arr_ready rises
    waited = 0;
    while (arr_ready !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (arr_ready !== 1'b1) begin
      $display("XCHECK arr_ready is %b, not one, %0d cycles after reset", arr_ready, waited);
      unknowns++;
    end else begin
      $display("XCHECK clear ended %0d cycles after reset", waited);
    end

    // idle outputs
    repeat (200) begin
      @(negedge clk);
      check_controls("while idle");
    end

    // one apb read of address zero
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= 16'h0000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && waited < 1000) begin
      check_controls("in an apb access");
      @(posedge apb_clk);
      waited++;
    end
    check_controls("at apb completion");
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (20) begin
      @(negedge clk);
      check_controls("after the apb access");
    end

    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    end
    $finish;
  end

endmodule
