module huila_tm_tb;

  // clocks
  real  period_ns;
  real  apb_period_ns;
  logic clk;
  logic apb_clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the apb clock starts off any core edge, since the two are asynchronous
  initial begin
    apb_clk = 1'b0;
    apb_period_ns = 10.0;
    #(0.37);
    forever begin
      #(apb_period_ns / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // resets and test inputs
  logic rst_n;
  logic apb_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // block ports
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
  logic [9:0]  hl_flow [4];
  logic [15:0] hl_length [4];
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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
    .hl0_flow     (hl_flow[0]),
    .hl0_length   (hl_length[0]),
    .hl1_valid    (hl_valid[1]),
    .hl1_ready    (hl_ready[1]),
    .hl1_flow     (hl_flow[1]),
    .hl1_length   (hl_length[1]),
    .hl2_valid    (hl_valid[2]),
    .hl2_ready    (hl_ready[2]),
    .hl2_flow     (hl_flow[2]),
    .hl2_length   (hl_length[2]),
    .hl3_valid    (hl_valid[3]),
    .hl3_ready    (hl_ready[3]),
    .hl3_flow     (hl_flow[3]),
    .hl3_length   (hl_length[3]),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // bench settings that the units read
  int     return_latency [4];
  logic   snapshot_at_return [4];
  logic   hold_returns [4];
  int     ready_mode [4];
  int     ready_percent [4];
  longint window_first;
  longint window_last;
  logic   quiet_arrivals;
  logic   quiet_departures;
  logic   monitors_on;

  initial begin
    for (int p = 0; p < 4; p++) begin
      return_latency[p] = 4;
      snapshot_at_return[p] = 1'b0;
      hold_returns[p] = 1'b0;
      ready_mode[p] = 0;
      ready_percent[p] = 100;
    end
    window_first = -1;
    window_last = -1;
    quiet_arrivals = 1'b0;
    quiet_departures = 1'b0;
    monitors_on = 1'b0;
  end

  // bench units
  tb_apb_master apb (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  tb_arrival_source source (
    .clk          (clk),
    .arr_valid    (arr_valid),
    .arr_data     (arr_data),
    .arr_ready    (arr_ready)
  );

  tb_verdict_model model (
    .clk          (clk),
    .vrd_valid    (vrd_valid),
    .vrd_flow     (vrd_flow),
    .vrd_drop     (vrd_drop),
    .vrd_color    (vrd_color)
  );

  tb_packet_buffer buffer ();

  tb_settings settings ();

  tb_egress #(.PORT(0)) egress0 (
    .clk          (clk),
    .dep_valid    (dep_valid[0]),
    .dep_ready    (dep_ready[0]),
    .dep_flow     (dep_flow[0]),
    .dep_length   (dep_length[0]),
    .hl_valid     (hl_valid[0]),
    .hl_ready     (hl_ready[0]),
    .hl_flow      (hl_flow[0]),
    .hl_length    (hl_length[0])
  );

  tb_egress #(.PORT(1)) egress1 (
    .clk          (clk),
    .dep_valid    (dep_valid[1]),
    .dep_ready    (dep_ready[1]),
    .dep_flow     (dep_flow[1]),
    .dep_length   (dep_length[1]),
    .hl_valid     (hl_valid[1]),
    .hl_ready     (hl_ready[1]),
    .hl_flow      (hl_flow[1]),
    .hl_length    (hl_length[1])
  );

  tb_egress #(.PORT(2)) egress2 (
    .clk          (clk),
    .dep_valid    (dep_valid[2]),
    .dep_ready    (dep_ready[2]),
    .dep_flow     (dep_flow[2]),
    .dep_length   (dep_length[2]),
    .hl_valid     (hl_valid[2]),
    .hl_ready     (hl_ready[2]),
    .hl_flow      (hl_flow[2]),
    .hl_length    (hl_length[2])
  );

  tb_egress #(.PORT(3)) egress3 (
    .clk          (clk),
    .dep_valid    (dep_valid[3]),
    .dep_ready    (dep_ready[3]),
    .dep_flow     (dep_flow[3]),
    .dep_length   (dep_length[3]),
    .hl_valid     (hl_valid[3]),
    .hl_ready     (hl_ready[3]),
    .hl_flow      (hl_flow[3]),
    .hl_length    (hl_length[3])
  );

  // cycle count, advanced after every unit has sampled the edge
  longint cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // arrivals refused while quiet
  always @(posedge clk) begin
    if (quiet_arrivals && arr_ready) begin
      fail("arr_ready is high while arrivals must be refused");
    end
  end

  // failures
  int errors;

  initial begin
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  // Watchdog, in core cycles, about twice the longest run's length. A hung
  // run is cut short, since mutant runs repeat every run many times.
  initial begin
    longint limit;
    string  test;
    limit = 100000;
    if ($value$plusargs("test=%s", test) && (test == "refill_wrap" || test == "registers")) begin
      limit = 160000;
    end
    if ($value$plusargs("test=%s", test) && test == "loop_rate") begin
      limit = 320000;
    end
    if ($value$plusargs("test=%s", test) && test == "rates") begin
      limit = 400000;
    end
    #(period_ns * limit);
    fail($sformatf("watchdog expired after %0d cycles", limit));
    finish();
  end

  // runs
  tb_common common ();
  tb_run_workload run_workload ();
  tb_run_latency run_latency ();
  tb_run_bist run_bist ();
  tb_run_core_reset run_core_reset ();
  tb_run_apb_reset run_apb_reset ();
  tb_run_registers run_registers ();
  tb_run_order run_order ();
  tb_run_fill_drain run_fill_drain ();
  tb_run_return_race run_return_race ();
  tb_run_loop_rate run_loop_rate ();
  tb_run_refill_wrap run_refill_wrap ();
  tb_run_rates run_rates ();

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s, clk period %0.3f ns, apb_clk period %0.3f ns", test, period_ns, apb_period_ns);
    case (test)
      "workload": run_workload.run();
      "latency": run_latency.run();
      "bist": run_bist.run();
      "bist_stuck": run_bist.run_stuck();
      "resets": begin
        run_core_reset.run();
        run_apb_reset.run();
      end
      "registers": run_registers.run();
      "order": run_order.run();
      "fill_drain": run_fill_drain.run();
      "return_race": run_return_race.run();
      "loop_rate": run_loop_rate.run();
      "refill_wrap": run_refill_wrap.run();
      "rates": run_rates.run();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish();
  end

endmodule
