module tb_run_return_race;

  localparam int TRIALS = 45;
  localparam int SPACING = 64;
  localparam int FIRST_FLOW = 200;
  localparam int WRONG_FLOW = 700;

  int          schedule [longint][$];

  // one arrival a cycle; a taken cycle moves the arrival to the next free one
  function automatic void place(input longint at, input int flow, input int length, input int port);
    longint slot;
    slot = at;
    while (schedule.exists(slot)) begin
      slot++;
    end
    schedule[slot].push_back(flow);
    schedule[slot].push_back(length);
    schedule[slot].push_back(port);
  endfunction

  function automatic void send_schedule();
    longint last;
    last = -1;
    foreach (schedule[slot]) begin
      huila_tm_tb.source.send(schedule[slot][0], schedule[slot][1], 0, schedule[slot][2], last < 0 ? 0 : int'(slot - last - 1));
      last = slot;
    end
    schedule.delete();
  endfunction

  task automatic traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int p;
      int k;
      p = i % 4;
      k = (i / 4) % 16;
      huila_tm_tb.source.send(16 * p + k, 64 + (i * 53) % 1400, 0, p, 0);
    end
  endtask

  task automatic run();
    longint register_cycles;

    huila_tm_tb.common.power_up();

    // Port p runs one trial every SPACING cycles on a fresh flow: a packet,
    // then a second one k cycles later and, for odd k, a third one after
    // it, so the later packets land before the look-up, in flight, in the
    // close and after it. Ports 0 and 2 read the head length when they take
    // the departure, ports 1 and 3 when they return it, 6 cycles later on
    // ports 2 and 3.
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.snapshot_at_return[p] = p % 2 == 1;
      huila_tm_tb.return_latency[p] = p < 2 ? 0 : 5;
    end
    for (int k = 0; k < TRIALS; k++) begin
      for (int p = 0; p < 4; p++) begin
        int     flow;
        longint start;
        flow = FIRST_FLOW + TRIALS * p + k;
        start = longint'(k) * SPACING + p;
        place(start, flow, 100, p);
        place(start + 1 + k, flow, 200 + k, p);
        if (k % 2 == 1) begin
          place(start + 2 + k, flow, 300 + k, p);
        end
      end
    end
    send_schedule();
    huila_tm_tb.common.wait_drained(TRIALS * SPACING + 4000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'h0, 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.OCCUPANCY, 32'h0, 32'hffff_ffff);

    // Returns owed when BIST starts: ports 0 and 2 hold theirs back, and the
    // drain must wait for them.
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.snapshot_at_return[p] = 1'b0;
      huila_tm_tb.return_latency[p] = 2;
    end
    traffic(1200);
    huila_tm_tb.common.cycles(800);
    huila_tm_tb.hold_returns[0] = 1'b1;
    huila_tm_tb.hold_returns[2] = 1'b1;
    huila_tm_tb.common.cycles(20);
    fork
      begin
        huila_tm_tb.common.cycles(400);
        $display("releasing %0d held returns", huila_tm_tb.common.owed_returns());
        huila_tm_tb.hold_returns[0] = 1'b0;
        huila_tm_tb.hold_returns[2] = 1'b0;
      end
    join_none
    huila_tm_tb.run_bist.run_bist(1'b0, 36'h0, register_cycles);
    if (huila_tm_tb.run_bist.drained_at < huila_tm_tb.run_bist.closed_at + 300) begin
      huila_tm_tb.fail("the BIST drain ended while returns were still held back");
    end
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'h0, 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY_RETURNS, 32'h0, 32'hffff);
    huila_tm_tb.common.wait_drained(10000);
    wrong_flow();
  endtask

  // A return naming the wrong flow matches no departure in flight, so the
  // departed flow stays in flight until its own return. The top has counted
  // the port's one owed return by then, and takes the right one as stray.
  task automatic wrong_flow();
    huila_tm_tb.return_latency[3] = 2;
    huila_tm_tb.hold_returns[3] = 1'b1;
    huila_tm_tb.source.send(WRONG_FLOW, 300, 0, 3, 0);
    huila_tm_tb.source.send(WRONG_FLOW, 400, 0, 3, 0);
    while (huila_tm_tb.egress3.owed_count() == 0) begin
      huila_tm_tb.common.cycles(1);
    end
    huila_tm_tb.egress3.inject_stray(WRONG_FLOW + 1, 400, 1'b1);
    huila_tm_tb.hold_returns[3] = 1'b0;
    huila_tm_tb.common.wait_drained(1000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'h1, 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY_RETURNS, 32'h1, 32'hffff);
  endtask

endmodule
