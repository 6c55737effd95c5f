module tb_run_bist;

  localparam int LIMIT = 12000;
  localparam int FLOWS_PER_PORT = 16;

  logic [31:0] value;

  // service monitor of one run: ports closed, drain, quiet, reopened
  longint closed_at;
  longint drained_at;
  longint reopened_at;
  longint arrivals_open_at;
  logic   watching;
  int     owed_at_drain;
  int     pending_at_drain;

  task automatic watch_run();
    int low_cycles;
    watching = 1'b1;
    closed_at = -1;
    drained_at = -1;
    reopened_at = -1;
    while (huila_tm_tb.arr_ready) begin
      @(posedge huila_tm_tb.clk);
    end
    closed_at = huila_tm_tb.cycle;
    huila_tm_tb.quiet_arrivals = 1'b1;

    // Owed returns are still taken until every hl ready falls. A full
    // head-length buffer also lowers it for a cycle or two, so the drain
    // counts as over only after eight cycles without it.
    low_cycles = 0;
    while (low_cycles < 8) begin
      @(posedge huila_tm_tb.clk);
      low_cycles = huila_tm_tb.hl_ready == 4'b0000 ? low_cycles + 1 : 0;
    end
    drained_at = huila_tm_tb.cycle - 8;
    owed_at_drain = huila_tm_tb.common.owed_returns();
    pending_at_drain = huila_tm_tb.model.pending();
    huila_tm_tb.quiet_departures = 1'b1;

    // everything queued is discarded by the run
    huila_tm_tb.common.forget_scheduling(huila_tm_tb.cycle, 1'b0);
    while (huila_tm_tb.hl_ready == 4'b0000 && !huila_tm_tb.arr_ready) begin
      @(posedge huila_tm_tb.clk);
    end
    huila_tm_tb.quiet_departures = 1'b0;
    huila_tm_tb.quiet_arrivals = 1'b0;
    reopened_at = huila_tm_tb.cycle;

    // arr_ready follows hl ready by three edges after a run
    arrivals_open_at = -1;
    for (int i = 0; i < 8 && arrivals_open_at < 0; i++) begin
      if (huila_tm_tb.arr_ready) begin
        arrivals_open_at = huila_tm_tb.cycle;
      end else begin
        @(posedge huila_tm_tb.clk);
      end
    end
    watching = 1'b0;
  endtask

  // With stop set, arr_ready stays low after the run until the scheduling
  // state has been read back, and the ports count as reopened when the
  // first hl ready rises.
  task automatic run_bist(input logic stop, input logic [35:0] expected_fail, output longint register_cycles);
    longint started;
    started = huila_tm_tb.cycle;
    watching = 1'b1;
    fork
      watch_run();
    join_none
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.BIST_START, 32'h1);
    if (stop) begin
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.CONTROL, 32'h1);
    end

    // top registers stay open during the run, forwarded ones refuse, and a
    // second start is ignored
    huila_tm_tb.common.apb_cycles(20);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.BIST_START, 32'h1, 32'h1);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.BIST_START, 32'h1);
    huila_tm_tb.apb.read(huila_tm_tb.settings.WRED, value);
    if (!huila_tm_tb.apb.last_error) begin
      huila_tm_tb.fail("a forwarded access during BIST completed without pslverr");
    end

    // poll for the end
    do begin
      huila_tm_tb.common.apb_cycles(50);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STATUS, value);
      if (huila_tm_tb.cycle - started > 3 * LIMIT) begin
        huila_tm_tb.fail("BIST never reported done");
        break;
      end
    end while (value[1] || !value[3]);
    if (value[4] != (expected_fail != 36'h0)) begin
      huila_tm_tb.fail($sformatf("STATUS reports BIST_FAILED %0b, expected %0b", value[4], expected_fail != 36'h0));
    end
    wait (!watching);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.BIST_CYCLES, value);
    register_cycles = value[15:0];
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.BIST_FAIL0, expected_fail[31:0], 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.BIST_FAIL1, {28'h0, expected_fail[35:32]}, 32'hffff_ffff);

    $display("BIST: ports closed in cycle %0d, drained %0d, reopened %0d; BIST_CYCLES %0d", closed_at, drained_at, reopened_at, register_cycles);
    if (reopened_at - closed_at > register_cycles) begin
      huila_tm_tb.fail($sformatf("ports closed for %0d cycles, longer than BIST_CYCLES %0d", reopened_at - closed_at, register_cycles));
    end
    if (register_cycles > LIMIT) begin
      huila_tm_tb.fail($sformatf("BIST took %0d cycles, over the limit of %0d", register_cycles, LIMIT));
    end
    if (!stop && arrivals_open_at - reopened_at != 3) begin
      huila_tm_tb.fail($sformatf("arr_ready rose %0d edges after hl ready at the end of the run, expected 3", arrivals_open_at - reopened_at));
    end
    if (owed_at_drain != 0) begin
      huila_tm_tb.fail($sformatf("hl ready fell with %0d head-length returns still owed", owed_at_drain));
    end
    if (pending_at_drain != 0) begin
      huila_tm_tb.fail($sformatf("%0d accepted arrivals had no verdict when the drain ended", pending_at_drain));
    end
  endtask

  // Scheduling state and per-flow settings after a run are those of a
  // cleared block. Tables and the window selects keep their values.
  task automatic check_discarded();
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, 32'd1023);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_SETTINGS, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WRED + 16'(4 * 3), huila_tm_tb.settings.wred_word(3), 32'hffff_ffff);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.VTIME + 16'(4 * p), 32'h0, 32'h3ffff);
    end
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.OCCUPANCY, 32'h0, 32'hffff_ffff);
    for (int c = 0; c < 16; c++) begin
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * c), 32'h0, 32'hffff_ffff);
    end
  endtask

  task automatic traffic(input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      int p;
      int k;
      p = i % 4;
      k = (i / 4 + seed) % FLOWS_PER_PORT;
      huila_tm_tb.source.send(16 * p + k, 64 + ((i + seed) * 97) % 1400, k % 4, p, 0);
    end
  endtask

  // +sram_stuck names macros of the behavioural models by a part of their
  // instance path, and +stuck_bit gives the fail bit of a single one,
  // +stuck_mask the fail bits of several in hexadecimal, or +stuck_all says
  // that the text names every macro
  task automatic run_stuck();
    int          stuck_bit;
    logic [35:0] expected;
    longint      register_cycles;
    if ($test$plusargs("stuck_all")) begin
      expected = '1;
    end else if ($value$plusargs("stuck_mask=%h", expected)) begin
      $display("BIST with fail bits 0x%09h expected", expected);
    end else if ($value$plusargs("stuck_bit=%d", stuck_bit)) begin
      expected = 36'h1 << stuck_bit;
    end else begin
      huila_tm_tb.fail("run needs +stuck_bit, +stuck_mask or +stuck_all");
      expected = '0;
    end
    huila_tm_tb.common.power_up();
    run_bist(1'b0, expected, register_cycles);
  endtask

  task automatic run();
    longint quiet_cycles;
    longint busy_cycles;

    huila_tm_tb.common.power_up();

    // idle block
    run_bist(1'b0, 36'h0, quiet_cycles);
    huila_tm_tb.figure("bist_cycles", quiet_cycles);
    check_discarded();

    // in mid-traffic, with returns owed
    huila_tm_tb.common.calibrate_stamp();
    huila_tm_tb.settings.wred(3, 8, 4, 2, 3, 1);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.return_latency[p] = 6 + 3 * p;
      huila_tm_tb.ready_mode[p] = 2;
      huila_tm_tb.ready_percent[p] = 70;
    end
    traffic(3000, 0);
    huila_tm_tb.common.cycles(1500);
    run_bist(1'b1, 36'h0, busy_cycles);
    $display("BIST in traffic took %0d cycles, %0d more than on an idle block", busy_cycles, busy_cycles - quiet_cycles);
    if (huila_tm_tb.arr_ready) begin
      huila_tm_tb.fail("arr_ready high after a BIST run with STOP_ARRIVALS set");
    end
    check_discarded();

    // traffic resumes on a cleared block
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.CONTROL, 32'h0);
    huila_tm_tb.common.wait_verdicts(10000);
    huila_tm_tb.common.calibrate_stamp();
    traffic(1500, 5);
    huila_tm_tb.common.wait_drained(20000);
  endtask

endmodule
