module tb_run_apb_reset;

  localparam int FLOWS_PER_PORT = 16;
  localparam logic [31:0] PATTERN_OLD = 32'h0235_1a2b;
  localparam logic [31:0] PATTERN_NEW = 32'h0432_0c0d;

  logic   in_reset;
  logic [31:0] value;

  // apb_pready stays low in the apb reset and up to edge A3 after it
  always @(posedge huila_tm_tb.apb_clk) begin
    if (in_reset && huila_tm_tb.apb_pready) begin
      huila_tm_tb.fail("apb_pready high during the APB reset");
    end
  end

  initial begin
    in_reset = 1'b0;
  end

  task automatic traffic(input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      int p;
      int k;
      p = i % 4;
      k = (i / 4 + seed) % FLOWS_PER_PORT;
      huila_tm_tb.source.send(16 * p + k, 64 + ((i + seed) * 71) % 1400, k % 2, p, 0);
    end
  endtask

  // An access is cut by the APB reset after a given number of apb cycles,
  // and the next one starts in the first apb cycle after the release.
  task automatic cut(input logic write, input logic [15:0] address, input int after);
    fork
      huila_tm_tb.apb.access(write, address, PATTERN_NEW);
    join_none
    huila_tm_tb.common.apb_cycles(after);
    #(huila_tm_tb.apb_period_ns / 3.0);
    huila_tm_tb.apb_rst_n = 1'b0;
    @(posedge huila_tm_tb.apb_clk);
    in_reset = 1'b1;
    huila_tm_tb.common.apb_cycles(4);
    wait (!huila_tm_tb.apb.busy);
    if (!huila_tm_tb.apb.last_aborted) begin
      $display("access to 0x%04h completed before the APB reset", address);
    end
    #(huila_tm_tb.apb_period_ns / 4.0);
    huila_tm_tb.apb_rst_n = 1'b1;
    fork
      begin
        huila_tm_tb.common.apb_cycles(3);
        in_reset = 1'b0;
      end
    join_none
  endtask

  // runs on from the core reset run, in the state that it leaves
  task automatic run();
    longint ready_low_before;
    int     unused_class;

    huila_tm_tb.common.calibrate_stamp();

    // class 9 carries no traffic, so an undefined write to it changes nothing
    unused_class = 9;
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WRED + 16'(4 * unused_class), PATTERN_OLD);
    huila_tm_tb.settings.wred(1, 6, 3, 2, 3, 1);

    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.return_latency[p] = 2;
    end
    traffic(5000, 0);
    huila_tm_tb.common.cycles(600);
    ready_low_before = huila_tm_tb.source.ready_low_cycles;

    // a forwarded write cut in its access phase, then a read at once
    cut(1'b1, huila_tm_tb.settings.WRED + 16'(4 * unused_class), 3);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WRED + 16'(4 * unused_class), value);
    if (value != (PATTERN_OLD & 32'h07ff_ffff) && value != (PATTERN_NEW & 32'h07ff_ffff)) begin
      huila_tm_tb.fail($sformatf("WRED[%0d] reads 0x%08h after a write cut by the APB reset, neither the old nor the new value", unused_class, value));
    end

    // a top register read cut in its setup phase
    cut(1'b0, huila_tm_tb.settings.ID, 1);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.ID, 32'h4854_0100, 32'hffff_ffff);

    // a forwarded read cut while the core half waits for the flow partition
    cut(1'b0, huila_tm_tb.settings.FLOW_POLICER, 6);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WRED + 16'h4, huila_tm_tb.settings.wred_word(1), 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.ID, 32'h4854_0100, 32'hffff_ffff);

    // Traffic went on untouched. arr_ready may fall only for the settings
    // operation of the cut FLOW_POLICER read, a few cycles at most.
    if (huila_tm_tb.source.ready_low_cycles - ready_low_before > 4) begin
      huila_tm_tb.fail($sformatf("arr_ready fell for %0d cycles around the APB resets", huila_tm_tb.source.ready_low_cycles - ready_low_before));
    end
    huila_tm_tb.common.wait_drained(30000);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.ARRIVALS, value);
    if (value != huila_tm_tb.source.accepted - huila_tm_tb.common.accepted_at_reset) begin
      huila_tm_tb.fail($sformatf("ARRIVALS reads %0d after APB resets, %0d taken since the core reset", value, huila_tm_tb.source.accepted - huila_tm_tb.common.accepted_at_reset));
    end
  endtask

endmodule
