module tb_run_return_race;

  localparam int TRIALS = 45;
  localparam int SPACING = 64;
  localparam int FIRST_FLOW = 200;
  localparam int WRONG_FLOW = 700;
  localparam int MISNAMED_FLOW = 720;
  localparam int BIST_LIMIT = 12000;

  // Directed cases on ports 0 to 2, each with only its own flow in the block.
  // A return is taken CLOSE_LATENCY + 1 cycles after its departure, and an
  // arrival taken at edge n is admitted (A3) at edge n + 11 and read (A0) at
  // n + 8, while a return taken at edge r is closed at r + 6 after a read,
  // or at r + 2 without one.
  localparam int CLOSE_LATENCY = 12;
  localparam int CLOSE_FIRST = 400;
  localparam int RACE_CLASS = 7;
  localparam int READ_AT_CLOSE = -2;
  localparam int READ_AT_IDLE_CLOSE = -6;

  // A zero-length arrival of the flow at r - 5 is dropped and lets R0 read
  // at r + 2, while the passed one at r - 2 is on its way to the admit's read
  // in the cycle of the close. The source presents an arrival two edges
  // after its cycle.
  localparam int BEHIND_FLOW = 480;
  localparam int DROPPED_AT = -5;
  localparam int PASSED_AT = -2;
  localparam int SOURCE_LEAD = 2;

  // Sweep of the same pair: the dropped arrival at each offset from -8 to 0
  // of the return, the passed one 1 to 4 edges behind it.
  localparam int SWEEP_FLOW = 800;
  localparam int SWEEP_DROPPED_FIRST = -8;
  localparam int SWEEP_DROPPED_LAST = 0;
  localparam int SWEEP_BEHIND = 4;

  // flows 3 and 10 share bank 3, on ports 0 and 1
  localparam int BANK_FLOW_A = 3;
  localparam int BANK_FLOW_B = 10;

  // Port 2: a shaped flow whose every packet carries its own length as
  // deficit, and a settings write that repeats its weight.
  localparam int KEPT_FLOW = 450;
  localparam int KEPT_PROFILE = 1;
  localparam int KEPT_WEIGHT = 15;
  localparam int KEPT_LENGTH = 320;
  localparam int KEPT_TRIALS = 40;
  localparam int NEXT_OFFER = 12;

  // Port 1: a flow whose weight changes between 15 and 63 while a return of
  // it is in flight, with 320-byte packets (increments 320 and 1,280).
  localparam int WEIGHED_FLOW = 600;
  localparam int WEIGHED_PORT = 1;
  localparam int WEIGHED_LENGTH = 320;
  localparam int WEIGHED_FIRST = 20;
  localparam int WEIGHED_TRIALS = 24;
  int weighed [2] = '{15, 63};

  // Port 2 after a reset, every flow on a shaper profile with neither refill
  // nor burst. New flows whose first packet is later than the heap's root
  // arrive at one a cycle while the port drains a backlog of one packet a
  // flow, whose zero returns need no enqueue credit. The queue then takes
  // each new flow by a replace, at most one in two cycles, and about half of
  // them become owed. The scan of owed words reaches the first of them only
  // after the backlog has gone, and then sends them in flow order, four
  // cycles a word, on an idle port.
  localparam int OWED_PORT = 2;
  localparam int OWED_BACKLOG_FIRST = 100;
  localparam int OWED_BACKLOG = 150;
  localparam int OWED_FIRST = 400;
  localparam int OWED_STEP = 8;
  localparam int OWED_TARGETS = 76;
  localparam int OWED_LENGTH = 2000;
  localparam int OWED_SECOND = 80;
  localparam int OWED_PLAN [8] = '{1, 2, 0, 1, 2, 3, -1, 4};

  // Port 1: nine flows fill the ring with their returns held, so the look-ups
  // of X and then Y wait in the slots. Y is shaped as above, so its second
  // packet adds a deficit and writes the queued word in A3. That packet lands
  // at each offset in turn from the release of the returns, and in one trial
  // it stands in A2 when X leaves its slot, so Y's look-up must wait a cycle
  // for the write.
  localparam int HELD_PORT = 1;
  localparam int HELD_FILL_FIRST = 900;
  localparam int HELD_FILL = 9;
  localparam int HELD_X = 910;
  localparam int HELD_Y = 911;
  localparam int HELD_FIRST = -14;
  localparam int HELD_LAST = 0;
  localparam int HELD_TARGET = -15;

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

    // closes that meet an admit of their flow
    close_meets_read(1'b0, -8, 2, READ_AT_CLOSE, CLOSE_FIRST);
    close_meets_read(1'b1, -9, -3, READ_AT_IDLE_CLOSE, CLOSE_FIRST + 20);
    close_behind_drop();
    close_behind_drop_sweep();
    idle_closes_on_one_bank();
    kept_decision();
    weight_in_flight();
    close_checks();
    lookup_meets_admit();
    misnamed_return_in_drain();
    owed_send_meets_admit();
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

  function automatic string listing(input int values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // The later packet lands at a return edge r plus each offset in turn. With
  // two packets queued the return is not zero and closes after its read,
  // with one it is zero and closes without a read. At offset -2 the admit's
  // read in A0 meets the read close of its flow, at -6 the idle close. The
  // register-file models flag a read and a write of one word on one edge,
  // and a view of a word read so would name a wrong class or port.
  task automatic close_meets_read(input logic zero_return, input int first_offset, input int last_offset, input int target, input int first_flow);
    int offsets[$];
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int     flow;
      longint departures_before;
      longint returns_before;
      longint accepted_before;
      longint returned_at;
      longint gap;
      flow = first_flow + offset - first_offset;
      huila_tm_tb.return_latency[0] = CLOSE_LATENCY;
      huila_tm_tb.snapshot_at_return[0] = 1'b0;
      departures_before = huila_tm_tb.egress0.departures;
      returns_before = huila_tm_tb.egress0.returns;
      huila_tm_tb.source.send(flow, 100, RACE_CLASS, 0, 0);
      if (!zero_return) begin
        huila_tm_tb.source.send(flow, 200, RACE_CLASS, 0, 0);
      end
      while (huila_tm_tb.egress0.departures == departures_before) begin
        huila_tm_tb.common.cycles(1);
      end
      accepted_before = huila_tm_tb.source.accepted;
      gap = huila_tm_tb.cycle + CLOSE_LATENCY + 1 + offset - (huila_tm_tb.cycle + 2);
      huila_tm_tb.source.send(flow, 300, RACE_CLASS, 0, gap < 0 ? 0 : int'(gap));
      while (huila_tm_tb.egress0.returns == returns_before) begin
        huila_tm_tb.common.cycles(1);
      end
      returned_at = huila_tm_tb.egress0.last_return_at;
      while (huila_tm_tb.source.accepted == accepted_before) begin
        huila_tm_tb.common.cycles(1);
      end
      offsets.push_back(int'(huila_tm_tb.source.last_accepted_at - returned_at));
      huila_tm_tb.common.wait_drained(2000);
    end
    $display("%s return, later packets at these offsets from the return: %s", zero_return ? "zero" : "non-zero", listing(offsets));
    if (offsets.find_first_index(x) with (x == target) .size() == 0) begin
      huila_tm_tb.fail($sformatf("no later packet landed %0d cycles from the return", target));
    end
  endtask

  // The flow departs again as soon after the return with the passed arrival
  // behind the dropped one as with the dropped one alone, which closes at
  // r + 6, so the return closes at its first attempt.
  task automatic close_behind_drop();
    longint delays [2];
    for (int trial = 0; trial < 2; trial++) begin
      int     flow;
      longint departures_before;
      longint returns_before;
      longint accepted_before;
      longint due;
      longint dropped_at;
      longint passed_at;
      longint returned_at;
      longint drops;
      flow = BEHIND_FLOW + trial;
      huila_tm_tb.return_latency[0] = CLOSE_LATENCY;
      huila_tm_tb.snapshot_at_return[0] = 1'b0;
      departures_before = huila_tm_tb.egress0.departures;
      returns_before = huila_tm_tb.egress0.returns;
      huila_tm_tb.source.send(flow, 100, RACE_CLASS, 0, 0);
      huila_tm_tb.source.send(flow, 200, RACE_CLASS, 0, 0);
      while (huila_tm_tb.egress0.departures == departures_before) begin
        huila_tm_tb.common.cycles(1);
      end

      due = huila_tm_tb.cycle + CLOSE_LATENCY + 1;
      accepted_before = huila_tm_tb.source.accepted;
      drops = huila_tm_tb.model.drops;
      huila_tm_tb.source.send_at(flow, 0, RACE_CLASS, 0, due + DROPPED_AT - SOURCE_LEAD);
      if (trial == 1) begin
        huila_tm_tb.source.send_at(flow, 300, RACE_CLASS, 0, due + PASSED_AT - SOURCE_LEAD);
      end
      dropped_at = -1;
      passed_at = -1;
      while (huila_tm_tb.egress0.departures < departures_before + 2) begin
        huila_tm_tb.common.cycles(1);
        if (dropped_at < 0 && huila_tm_tb.source.accepted == accepted_before + 1) begin
          dropped_at = huila_tm_tb.source.last_accepted_at;
        end
        if (passed_at < 0 && huila_tm_tb.source.accepted == accepted_before + 2) begin
          passed_at = huila_tm_tb.source.last_accepted_at;
        end
      end
      returned_at = huila_tm_tb.egress0.last_return_at;
      delays[trial] = huila_tm_tb.cycle - returned_at;
      $display("return at %0d, arrivals of flow %0d at %0d and %0d from it, next departure %0d cycles after it",
               returned_at, flow, dropped_at - returned_at, passed_at < 0 ? 0 : passed_at - returned_at, delays[trial]);
      if (huila_tm_tb.egress0.returns != returns_before + 1 || huila_tm_tb.model.drops != drops + 1
          || dropped_at - returned_at != DROPPED_AT || (trial == 1 && passed_at - returned_at != PASSED_AT)) begin
        huila_tm_tb.fail($sformatf("flow %0d: the arrivals landed at %0d and %0d from the return, not %0d and %0d, so the run misses its case",
                                   flow, dropped_at - returned_at, passed_at - returned_at, DROPPED_AT, PASSED_AT));
      end
      huila_tm_tb.common.wait_drained(2000);
    end
    if (delays[1] != delays[0]) begin
      huila_tm_tb.fail($sformatf("a return with a passed arrival three edges behind a dropped one closes at r + %0d, not at r + 6",
                                 6 + delays[1] - delays[0]));
    end
  endtask

  // One return of a flow with a second packet queued, so that it is not
  // zero, with a dropped zero-length arrival of the flow at the given offset
  // from it if with_dropped is set and a passed one behind that if behind is
  // not 0. The delay runs from the return to the flow's next departure, both
  // from the egress unit's own edges.
  task automatic sweep_trial(input int flow, input logic with_dropped, input int dropped, input int behind, output longint delay);
    longint returns_before;
    longint accepted_before;
    longint drops;
    longint due;
    longint dropped_at;
    longint passed_at;
    longint returned_at;
    int     arrivals;
    logic   landed;
    huila_tm_tb.return_latency[0] = CLOSE_LATENCY;
    huila_tm_tb.snapshot_at_return[0] = 1'b0;
    huila_tm_tb.common.log_start(0);
    returns_before = huila_tm_tb.egress0.returns;
    drops = huila_tm_tb.model.drops;
    huila_tm_tb.source.send(flow, 100, RACE_CLASS, 0, 0);
    huila_tm_tb.source.send(flow, 200, RACE_CLASS, 0, 0);
    while (huila_tm_tb.common.log_size(0) == 0) begin
      huila_tm_tb.common.cycles(1);
    end

    // arrivals placed against the return's edge
    due = huila_tm_tb.cycle + CLOSE_LATENCY + 1;
    accepted_before = huila_tm_tb.source.accepted;
    arrivals = 0;
    if (with_dropped) begin
      huila_tm_tb.source.send_at(flow, 0, RACE_CLASS, 0, due + dropped - SOURCE_LEAD);
      arrivals++;
    end
    if (behind != 0) begin
      huila_tm_tb.source.send_at(flow, 300, RACE_CLASS, 0, due + dropped + behind - SOURCE_LEAD);
      arrivals++;
    end
    dropped_at = -1;
    passed_at = -1;
    while (huila_tm_tb.common.log_size(0) < 2 && huila_tm_tb.cycle < due + 400) begin
      huila_tm_tb.common.cycles(1);
      if (dropped_at < 0 && with_dropped && huila_tm_tb.source.accepted == accepted_before + 1) begin
        dropped_at = huila_tm_tb.source.last_accepted_at;
      end
      if (passed_at < 0 && behind != 0 && huila_tm_tb.source.accepted == accepted_before + arrivals) begin
        passed_at = huila_tm_tb.source.last_accepted_at;
      end
    end
    returned_at = huila_tm_tb.egress0.last_return_at;
    if (huila_tm_tb.common.log_size(0) < 2) begin
      huila_tm_tb.fail($sformatf("flow %0d did not depart again within 400 cycles of its return", flow));
      delay = 0;
    end else begin
      delay = huila_tm_tb.common.log_at(0, 1) - returned_at;
    end
    landed = huila_tm_tb.egress0.returns == returns_before + 1 && huila_tm_tb.source.accepted == accepted_before + arrivals
             && huila_tm_tb.common.log_flow(0, 0) == flow && (huila_tm_tb.common.log_size(0) < 2 || huila_tm_tb.common.log_flow(0, 1) == flow)
             && (!with_dropped || dropped_at - returned_at == dropped) && (behind == 0 || passed_at - returned_at == dropped + behind);

    // only the zero-length arrival dropped, and no deficit, once judged
    huila_tm_tb.common.wait_drained(2000);
    if (huila_tm_tb.model.drops != drops + (with_dropped ? 1 : 0) || huila_tm_tb.model.last_deficit[flow] != 0) begin
      landed = 1'b0;
    end
    if (!landed) begin
      huila_tm_tb.fail($sformatf("flow %0d: arrivals at %0d and %0d from the return, %0d drops and a deficit of %0d, not %0d and %0d with %0d and none, so the sweep misses its case",
                                 flow, dropped_at < 0 ? 0 : dropped_at - returned_at, passed_at < 0 ? 0 : passed_at - returned_at, huila_tm_tb.model.drops - drops,
                                 huila_tm_tb.model.last_deficit[flow], dropped, dropped + behind, with_dropped ? 1 : 0));
    end
  endtask

  // The pair of close_behind_drop at every offset of the sweep, and the
  // dropped arrival alone. Each delay is compared with that of a return that
  // meets no arrival, which closes at the earliest, r + 6. Arrivals without a
  // deficit keep a return from being read for three cycles in a row at most,
  // and a failed close costs five, so a delay more than three cycles longer
  // means that the return missed its first attempt. The bound of r + 11 on
  // its own would let a failure at r + 6 pass.
  task automatic close_behind_drop_sweep();
    longint lone;
    int     flow;
    int     misses;
    flow = SWEEP_FLOW;
    misses = 0;
    sweep_trial(flow, 1'b0, 0, 0, lone);
    flow++;
    $display("close sweep: a return that meets no arrival is followed by its flow's next departure %0d cycles later", lone);
    for (int dropped = SWEEP_DROPPED_FIRST; dropped <= SWEEP_DROPPED_LAST; dropped++) begin
      string row;
      for (int behind = 0; behind <= SWEEP_BEHIND; behind++) begin
        longint delay;
        sweep_trial(flow, 1'b1, dropped, behind, delay);
        row = {row, $sformatf(" %0d", delay - lone)};
        if (delay - lone > 3) begin
          misses++;
          huila_tm_tb.fail($sformatf("flow %0d: with a dropped arrival at %0d from the return and %s, the flow departs again %0d cycles later, %0d more than after a lone return, so the return closes at r + %0d and not at its first attempt",
                                     flow, dropped, behind == 0 ? "no passed one" : $sformatf("a passed one at %0d", dropped + behind),
                                     delay, delay - lone, 6 + delay - lone));
        end
        flow++;
      end
      $display("close sweep: dropped arrival at %0d, next departure later than after a lone return by (dropped alone, then passed 1 to %0d behind)%s", dropped, SWEEP_BEHIND, row);
    end
    $display("close sweep: %0d of %0d returns missed their first attempt", misses, (SWEEP_DROPPED_LAST - SWEEP_DROPPED_FIRST + 1) * (SWEEP_BEHIND + 1));
    huila_tm_tb.egress0.record = 1'b0;
  endtask

  // no mismatch, no stray beyond the wrong flow's, every class depth back at 0
  task automatic close_checks();
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.MISMATCH, 32'h0, 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'h1, 32'hffff);
    for (int c = 0; c < 16; c++) begin
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * c), 32'h0, 32'h0000_0fff);
    end
  endtask

  // Zero returns of two flows of one bank on two ports, taken in the same
  // cycle and one cycle apart, so that both idle closes are due together.
  // Both flows must be idle and out of the rings, and depart again.
  task automatic idle_closes_on_one_bank();
    int apart[$];
    for (int skew = -1; skew <= 1; skew++) begin
      longint returns_before [2];
      longint returned_at [2];
      logic [31:0] value;
      for (int p = 0; p < 2; p++) begin
        huila_tm_tb.return_latency[p] = 0;
        huila_tm_tb.snapshot_at_return[p] = 1'b0;
        huila_tm_tb.hold_returns[p] = 1'b1;
      end
      returns_before[0] = huila_tm_tb.egress0.returns;
      returns_before[1] = huila_tm_tb.egress1.returns;
      huila_tm_tb.source.send(BANK_FLOW_A, 100, RACE_CLASS, 0, 0);
      huila_tm_tb.source.send(BANK_FLOW_B, 100, RACE_CLASS, 1, 0);
      while (huila_tm_tb.egress0.owed_count() == 0 || huila_tm_tb.egress1.owed_count() == 0) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.common.cycles(10);
      huila_tm_tb.egress0.delay_oldest(huila_tm_tb.cycle + 4 + (skew < 0 ? -skew : 0));
      huila_tm_tb.egress1.delay_oldest(huila_tm_tb.cycle + 4 + (skew > 0 ? skew : 0));
      huila_tm_tb.hold_returns[0] = 1'b0;
      huila_tm_tb.hold_returns[1] = 1'b0;
      while (huila_tm_tb.egress0.returns == returns_before[0] || huila_tm_tb.egress1.returns == returns_before[1]) begin
        huila_tm_tb.common.cycles(1);
      end
      apart.push_back(int'(huila_tm_tb.egress1.last_return_at - huila_tm_tb.egress0.last_return_at));
      huila_tm_tb.common.cycles(30);
      for (int i = 0; i < 2; i++) begin
        int flow;
        flow = i == 0 ? BANK_FLOW_A : BANK_FLOW_B;
        huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flow));
        huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
        if (value[21:20] != 2'd0) begin
          huila_tm_tb.fail($sformatf("flow %0d has state %0d after its zero return, expected idle", flow, value[21:20]));
        end
        huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_STATE, 32'h0, 32'h1);
      end
      huila_tm_tb.source.send(BANK_FLOW_A, 200, RACE_CLASS, 0, 0);
      huila_tm_tb.source.send(BANK_FLOW_B, 200, RACE_CLASS, 1, 0);
      huila_tm_tb.common.wait_drained(2000);
    end
    $display("zero returns of flows %0d and %0d taken these cycles apart: %s", BANK_FLOW_A, BANK_FLOW_B, listing(apart));
    if (apart.find_first_index(x) with (x == 0) .size() == 0) begin
      huila_tm_tb.fail("the zero returns of one bank were never taken in the same cycle");
    end
  endtask

  // A settings write that repeats the flow's weight becomes an admit X that
  // writes nothing. Each trial moves the next passed packet Y of the flow one
  // cycle further from the write's start, and the return of the departure
  // ahead of Y is taken one cycle after Y, so that its close falls in the
  // cycle before Y's read. In the trial whose write takes the slot just
  // ahead of Y, X is decided in that same cycle. Y carries the deficit that
  // the word already holds. A close charges the word's deficit and clears
  // it, and Y's deficit is charged only by a close whose read (R0, four
  // cycles ahead of the close) comes after Y is admitted (A3). Once the close
  // has been made, the word therefore holds Y's deficit if Y was admitted
  // after that read and 0 if before. The close's cycle follows from the next
  // departure of the flow, offered 12 cycles after it, and trials within a
  // cycle of the read are not judged.
  task automatic kept_decision();
    logic [31:0] value;
    logic [31:0] settings_word;
    int          judged;
    int          at_close;
    int          held_back;
    huila_tm_tb.settings.shaper(KEPT_PROFILE, 0, 0, 0);
    huila_tm_tb.settings.flow(KEPT_FLOW, 0, KEPT_PROFILE, KEPT_WEIGHT);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(KEPT_FLOW));
    settings_word = huila_tm_tb.settings.settings_word(0, KEPT_PROFILE, KEPT_WEIGHT);
    huila_tm_tb.return_latency[2] = 0;
    huila_tm_tb.snapshot_at_return[2] = 1'b0;
    judged = 0;
    at_close = 0;
    held_back = 0;
    for (int trial = 0; trial < KEPT_TRIALS; trial++) begin
      longint started;
      longint planned;
      longint accepted_before;
      longint returns_before;
      longint admitted_at;
      longint returned_at;
      longint offered_at;
      longint read_at;
      int     expected;
      logic   written;

      // first packet offered, second one queued behind it
      huila_tm_tb.ready_mode[2] = 3;
      huila_tm_tb.hold_returns[2] = 1'b1;
      huila_tm_tb.source.send(KEPT_FLOW, KEPT_LENGTH, RACE_CLASS, 2, 0);
      huila_tm_tb.source.send(KEPT_FLOW, KEPT_LENGTH, RACE_CLASS, 2, 0);
      huila_tm_tb.common.wait_verdicts(200);
      while (!huila_tm_tb.dep_valid[2]) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.ready_mode[2] = 0;
      while (huila_tm_tb.egress2.owed_count() == 0) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.ready_mode[2] = 3;
      huila_tm_tb.common.cycles(4);

      // the write, Y, and the return one cycle after Y
      written = 1'b0;
      started = huila_tm_tb.apb.setup_cycle;
      fork
        begin
          huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SETTINGS, settings_word);
          written = 1'b1;
        end
      join_none
      while (huila_tm_tb.apb.setup_cycle == started) begin
        huila_tm_tb.common.cycles(1);
      end
      started = huila_tm_tb.apb.setup_cycle;
      planned = started + 3 + trial;
      accepted_before = huila_tm_tb.source.accepted;
      returns_before = huila_tm_tb.egress2.returns;
      huila_tm_tb.source.send_at(KEPT_FLOW, KEPT_LENGTH, RACE_CLASS, 2, planned);
      huila_tm_tb.egress2.present_on_arrival = 1'b1;
      huila_tm_tb.hold_returns[2] = 1'b0;
      while (huila_tm_tb.source.accepted == accepted_before || huila_tm_tb.egress2.returns == returns_before) begin
        huila_tm_tb.common.cycles(1);
      end
      admitted_at = huila_tm_tb.source.last_accepted_at + 11;
      returned_at = huila_tm_tb.egress2.last_return_at;
      if (returned_at - (admitted_at - 11) == 1) begin
        at_close++;
      end
      if (admitted_at - 11 > planned + 1) begin
        held_back++;
      end

      // next departure offered, then the word
      while (!huila_tm_tb.dep_valid[2] && huila_tm_tb.cycle - returned_at < 400) begin
        huila_tm_tb.common.cycles(1);
      end
      offered_at = huila_tm_tb.cycle;
      wait (written);
      huila_tm_tb.model.settings_written(KEPT_FLOW, 0, KEPT_PROFILE);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
      read_at = offered_at - NEXT_OFFER - 4;
      expected = admitted_at > read_at ? (KEPT_LENGTH >> 4) : 0;
      if (!huila_tm_tb.dep_valid[2]) begin
        huila_tm_tb.fail($sformatf("kept decision, trial %0d: the flow was not offered again within 400 cycles of its return", trial));
      end else if (admitted_at - read_at >= -1 && admitted_at - read_at <= 1) begin
        $display("kept decision, trial %0d: Y admitted %0d cycles from the close's read, deficit field %0d, not judged", trial, admitted_at - read_at, value[19:8]);
      end else begin
        judged++;
        if (value[19:8] != 12'(expected)) begin
          huila_tm_tb.fail($sformatf("kept decision, trial %0d: Y admitted %0d cycles from the close's read (return at %0d, Y taken at %0d, write started at %0d), deficit field %0d, expected %0d",
                                     trial, admitted_at - read_at, returned_at, admitted_at - 11, started, value[19:8], expected));
        end
      end
      huila_tm_tb.ready_mode[2] = 0;
      huila_tm_tb.common.wait_drained(2000);
    end
    $display("kept decision: %0d trials with the return one cycle after Y, %0d with Y held back a cycle by the write, %0d judged", at_close, held_back, judged);
    if (at_close < KEPT_TRIALS) begin
      huila_tm_tb.fail($sformatf("only %0d of %0d trials took the return one cycle after Y", at_close, KEPT_TRIALS));
    end
    huila_tm_tb.settings.flow(KEPT_FLOW, 0, 0, 0);
  endtask

  // A settings write of a new weight X while a return of the flow waits.
  // Each trial releases the return one cycle later against the write's
  // start, so that the close's read moves from ahead of X's decision to
  // behind it, and the tag that the close forms shows which weight the read
  // found. The trials next to that change have X decided between the read
  // and the close, and the close must not put back the weight it read. No
  // passed packet of the flow follows X, so no admit writes the weight
  // again.
  task automatic weight_in_flight();
    logic [31:0] value;
    logic [17:0] first_tag;
    int          deficit;
    int          old_weight;
    int          new_weight;
    int          read_before;
    int          read_after;
    int          found [$];
    read_before = 0;
    read_after = 0;
    huila_tm_tb.settings.flow(WEIGHED_FLOW, 0, 0, weighed[0]);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(WEIGHED_FLOW));
    for (int trial = 0; trial < WEIGHED_TRIALS; trial++) begin
      longint started;
      longint returns_before;
      logic   written;
      int     moved;
      old_weight = weighed[trial % 2];
      new_weight = weighed[1 - trial % 2];

      // one departure in flight, its return held, a second packet queued
      huila_tm_tb.common.depart_holding_return(WEIGHED_PORT, WEIGHED_FLOW, WEIGHED_LENGTH, WEIGHED_LENGTH);
      huila_tm_tb.common.cycles(30);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
      deficit = int'(value[19:8]);
      if (value[7:0] != 8'(old_weight)) begin
        huila_tm_tb.fail($sformatf("weight in flight, trial %0d: the word holds weight %0d before the write, expected %0d", trial, value[7:0], old_weight));
      end
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
      first_tag = value[29:12];

      // the write, and the return released behind its start
      written = 1'b0;
      started = huila_tm_tb.apb.setup_cycle;
      fork
        begin
          huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SETTINGS, huila_tm_tb.settings.settings_word(0, 0, new_weight));
          written = 1'b1;
        end
      join_none
      while (huila_tm_tb.apb.setup_cycle == started) begin
        huila_tm_tb.common.cycles(1);
      end
      started = huila_tm_tb.apb.setup_cycle;
      returns_before = huila_tm_tb.common.returns_on(WEIGHED_PORT);
      while (huila_tm_tb.cycle < started + WEIGHED_FIRST + trial) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.hold_returns[WEIGHED_PORT] = 1'b0;
      while (huila_tm_tb.common.returns_on(WEIGHED_PORT) == returns_before) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.hold_returns[WEIGHED_PORT] = 1'b1;
      wait (written);
      huila_tm_tb.model.settings_written(WEIGHED_FLOW, 0, 0);
      huila_tm_tb.common.cycles(40);

      // the second packet's tag and the weight after the close
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
      moved = int'(18'(value[29:12] - first_tag));
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
      if (moved == increment_of(WEIGHED_LENGTH, deficit, old_weight)) begin
        read_before++;
        found.push_back(0);
      end else if (moved == increment_of(WEIGHED_LENGTH, deficit, new_weight)) begin
        read_after++;
        found.push_back(1);
      end else begin
        huila_tm_tb.fail($sformatf("weight in flight, trial %0d: the close moved the tag by %0d, neither weight %0d nor %0d gives that", trial, moved, old_weight, new_weight));
      end
      if (value[7:0] != 8'(new_weight)) begin
        huila_tm_tb.fail($sformatf("weight in flight, trial %0d: the word holds weight %0d after the close, the write set %0d (the close's read found weight %0d)",
                                   trial, value[7:0], new_weight, moved == increment_of(WEIGHED_LENGTH, deficit, old_weight) ? old_weight : new_weight));
      end
      huila_tm_tb.hold_returns[WEIGHED_PORT] = 1'b0;
      huila_tm_tb.common.wait_drained(2000);
    end
    $display("weight in flight: the close's read found the old weight in %0d trials and the new one in %0d (%s)", read_before, read_after, listing(found));
    if (read_before == 0 || read_after == 0) begin
      huila_tm_tb.fail("the close's read never passed the weight's write, so the run misses its case");
    end
  endtask

  function automatic int increment_of(input int length, input int deficit, input int weight);
    int value_scaled;
    value_scaled = ((length + 16 * deficit) * (weight + 1)) >> 4;
    return value_scaled > 65535 ? 65535 : value_scaled;
  endfunction

  // Each trial logs the distance from X's departure to the acceptance of Y's
  // second packet. Y must depart twice with its own lengths, whatever the
  // distance, and one trial must reach the target distance.
  task automatic lookup_meets_admit();
    int distances[$];
    huila_tm_tb.settings.shaper(KEPT_PROFILE, 0, 0, 0);
    huila_tm_tb.settings.flow(HELD_Y, 0, KEPT_PROFILE, KEPT_WEIGHT);
    huila_tm_tb.return_latency[HELD_PORT] = 0;
    huila_tm_tb.snapshot_at_return[HELD_PORT] = 1'b0;
    huila_tm_tb.ready_mode[HELD_PORT] = 0;
    for (int offset = HELD_FIRST; offset <= HELD_LAST; offset++) begin
      longint release_at;
      longint x_at;
      longint y_at [$];
      int     y_lengths [$];

      // ring full, X and Y in the slots
      huila_tm_tb.common.log_start(HELD_PORT);
      huila_tm_tb.hold_returns[HELD_PORT] = 1'b1;
      for (int f = 0; f < HELD_FILL; f++) begin
        huila_tm_tb.source.send(HELD_FILL_FIRST + f, 64, 0, HELD_PORT, 0);
      end
      while (huila_tm_tb.common.owed_on(HELD_PORT) < HELD_FILL) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.source.send(HELD_X, 64, 0, HELD_PORT, 0);
      huila_tm_tb.source.send(HELD_Y, 200, RACE_CLASS, HELD_PORT, 0);
      huila_tm_tb.common.wait_verdicts(200);
      huila_tm_tb.common.cycles(40);

      // Y's second packet, and the returns released
      release_at = huila_tm_tb.cycle + 20;
      huila_tm_tb.source.send_at(HELD_Y, 300, RACE_CLASS, HELD_PORT, release_at + offset);
      while (huila_tm_tb.cycle < release_at) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.hold_returns[HELD_PORT] = 1'b0;
      huila_tm_tb.common.wait_drained(2000);

      // departures of X and Y
      x_at = -1;
      for (int i = 0; i < huila_tm_tb.common.log_size(HELD_PORT); i++) begin
        if (huila_tm_tb.common.log_flow(HELD_PORT, i) == HELD_X) begin
          x_at = huila_tm_tb.common.log_at(HELD_PORT, i);
        end else if (huila_tm_tb.common.log_flow(HELD_PORT, i) == HELD_Y) begin
          y_at.push_back(huila_tm_tb.common.log_at(HELD_PORT, i));
          case (HELD_PORT)
            0: y_lengths.push_back(huila_tm_tb.egress0.log[i].length);
            1: y_lengths.push_back(huila_tm_tb.egress1.log[i].length);
            2: y_lengths.push_back(huila_tm_tb.egress2.log[i].length);
            default: y_lengths.push_back(huila_tm_tb.egress3.log[i].length);
          endcase
        end
      end
      distances.push_back(int'(huila_tm_tb.source.last_accepted_at - x_at));
      if (x_at < 0 || y_at.size() != 2 || y_at[0] < x_at || y_lengths[0] != 200 || y_lengths[1] != 300) begin
        huila_tm_tb.fail($sformatf("look-up beside an admit, offset %0d: X departed at %0d, Y departed %0d times with lengths %s, expected X then Y with 200 and 300",
                                   offset, x_at, y_at.size(), listing(y_lengths)));
      end
    end
    $display("look-up beside an admit: Y's second packet taken at these distances from X's departure: %s", listing(distances));
    if (distances.find_first_index(x) with (x == HELD_TARGET) .size() == 0) begin
      huila_tm_tb.fail($sformatf("no second packet of Y was taken %0d cycles from X's departure", HELD_TARGET));
    end
    huila_tm_tb.settings.flow(HELD_Y, 0, 0, 0);
  endtask

  // Port 3 owes the return of a departure when a BIST run starts, and
  // offers it in the drain naming another flow. The top takes it as the
  // owed return, and the flow partition counts it in STRAY and keeps the
  // departure in flight. The run must still end within BIST_LIMIT cycles.
  // A run that has not ended by then is cut short by a core reset.
  task automatic misnamed_return_in_drain();
    logic [31:0] stray_before;
    logic [31:0] value;
    longint      started;
    logic        done;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STRAY, stray_before);
    huila_tm_tb.common.depart_holding_return(3, MISNAMED_FLOW, 300, 400);
    huila_tm_tb.egress3.misname_oldest(MISNAMED_FLOW + 1);
    huila_tm_tb.common.wait_verdicts(200);
    started = huila_tm_tb.cycle;
    fork
      begin
        huila_tm_tb.common.cycles(200);
        huila_tm_tb.hold_returns[3] = 1'b0;
      end
    join_none
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.BIST_START, 32'h1);
    done = 1'b0;
    while (!done && huila_tm_tb.cycle - started <= BIST_LIMIT) begin
      huila_tm_tb.common.apb_cycles(50);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STATUS, value);
      done = !value[1] && value[3];
    end
    if (!done) begin
      huila_tm_tb.fail($sformatf("BIST still running %0d cycles after its start, with a return naming flow %0d for a departure of flow %0d taken in its drain (%0d returns owed by the egress)",
                                 huila_tm_tb.cycle - started, MISNAMED_FLOW + 1, MISNAMED_FLOW, huila_tm_tb.common.owed_returns()));
      huila_tm_tb.common.core_reset_pulse(40);
      huila_tm_tb.common.wait_ready(2000);
      huila_tm_tb.common.apb_cycles(4);
    end else begin
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.BIST_CYCLES, value);
      $display("BIST with a misnamed return in its drain took %0d cycles", value[15:0]);
      if (value[15:0] > BIST_LIMIT) begin
        huila_tm_tb.fail($sformatf("BIST took %0d cycles with a misnamed return in its drain, over the limit of %0d", value[15:0], BIST_LIMIT));
      end
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, stray_before + 32'h1, 32'hffff);
      huila_tm_tb.common.forget_scheduling(huila_tm_tb.cycle, 1'b0);
      huila_tm_tb.common.calibrate_stamp();
    end

    // traffic goes on
    traffic(400);
    huila_tm_tb.common.wait_drained(10000);
  endtask

  // The sweeper sends an owed word in S3 and writes only its tag and owed
  // bit, so an admit of the same flow in A1 to A3 must neither lose its
  // deficit nor bring back the owed tag, and the flow departs once for each
  // packet. On the idle port the send's departure comes a fixed time after
  // the send, the same time as after an admit's enqueue in A3, so the stage
  // of the later packet's admit at the send is
  // (departure - arrival) - (K - 3), with K measured on a new flow.
  function automatic int owed_increment(input int length);
    return increment_of(length, length >> 4, 0);
  endfunction

  task automatic owed_send_meets_admit();
    longint      lag;
    logic [31:0] value;
    logic [17:0] time_before;
    longint      second_at [int];
    int          departures_of [int];
    int          stages [$];
    int          met [4];
    int          planned;
    int          seen;
    int          counted;
    int          expected_moved;
    int          moved;
    longint      last_departure;
    logic        quiet;

    huila_tm_tb.common.power_up();
    huila_tm_tb.settings.shaper(0, 0, 0, 0);
    huila_tm_tb.return_latency[OWED_PORT] = 0;
    huila_tm_tb.snapshot_at_return[OWED_PORT] = 1'b0;
    huila_tm_tb.ready_mode[OWED_PORT] = 0;
    huila_tm_tb.common.log_start(OWED_PORT);

    // K, on the idle port
    huila_tm_tb.source.send_at(OWED_FIRST - 1, OWED_SECOND, 0, OWED_PORT, huila_tm_tb.cycle + 2);
    while (huila_tm_tb.common.log_size(OWED_PORT) == 0) begin
      huila_tm_tb.common.cycles(1);
    end
    lag = huila_tm_tb.common.log_at(OWED_PORT, 0) - huila_tm_tb.source.last_accepted_at;
    huila_tm_tb.common.wait_drained(500);

    // backlog, then the new flows while it drains
    huila_tm_tb.ready_mode[OWED_PORT] = 3;
    for (int k = 0; k < OWED_BACKLOG; k++) begin
      huila_tm_tb.source.send(OWED_BACKLOG_FIRST + k, 64, 0, OWED_PORT, 0);
    end
    huila_tm_tb.common.wait_verdicts(OWED_BACKLOG + 500);
    huila_tm_tb.common.log_start(OWED_PORT);
    huila_tm_tb.ready_mode[OWED_PORT] = 0;
    huila_tm_tb.common.cycles(60);
    for (int i = 0; i < OWED_TARGETS; i++) begin
      huila_tm_tb.source.send(OWED_FIRST + OWED_STEP * i, OWED_LENGTH, 0, OWED_PORT, 0);
      departures_of[OWED_FIRST + OWED_STEP * i] = 0;
    end
    huila_tm_tb.common.wait_verdicts(500);

    // Base of V once the backlog has gone and nothing has departed for 60
    // cycles. The read is repeated when a departure comes near it, since V
    // may then have moved during the read.
    seen = 0;
    quiet = 1'b0;
    while (!quiet) begin
      int logged;
      last_departure = huila_tm_tb.cycle;
      while (huila_tm_tb.cycle - last_departure < 60) begin
        huila_tm_tb.common.cycles(1);
        while (seen < huila_tm_tb.common.log_size(OWED_PORT)) begin
          int flow;
          flow = huila_tm_tb.common.log_flow(OWED_PORT, seen);
          if (departures_of.exists(flow)) begin
            departures_of[flow]++;
          end
          last_departure = huila_tm_tb.common.log_at(OWED_PORT, seen);
          seen++;
        end
        for (int f = OWED_BACKLOG_FIRST; f < OWED_BACKLOG_FIRST + OWED_BACKLOG; f++) begin
          if (huila_tm_tb.buffer.backlog(f) != 0) begin
            last_departure = huila_tm_tb.cycle;
          end
        end
      end
      logged = huila_tm_tb.common.log_size(OWED_PORT);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * OWED_PORT), value);
      huila_tm_tb.common.cycles(10);
      quiet = huila_tm_tb.common.log_size(OWED_PORT) == logged;
    end
    time_before = value[17:0];
    counted = seen;

    // each first departure of an owed flow places the later packet of the
    // next one in the scan, sent (flow distance) * 4 cycles later
    planned = 0;
    expected_moved = 0;
    forever begin
      int     flow;
      int     next;
      longint at;
      longint limit;
      next = -1;
      foreach (departures_of[f]) begin
        if (departures_of[f] == 0 && next < 0) begin
          next = f;
        end
      end
      if (next < 0) begin
        break;
      end
      limit = huila_tm_tb.cycle + 5000;
      while (seen == huila_tm_tb.common.log_size(OWED_PORT) && huila_tm_tb.cycle < limit) begin
        huila_tm_tb.common.cycles(1);
      end
      if (seen == huila_tm_tb.common.log_size(OWED_PORT)) begin
        huila_tm_tb.fail($sformatf("owed sends: flow %0d was not sent within 5,000 cycles", next));
        break;
      end
      flow = huila_tm_tb.common.log_flow(OWED_PORT, seen);
      at = huila_tm_tb.common.log_at(OWED_PORT, seen);
      seen++;
      if (!departures_of.exists(flow) || departures_of[flow] != 0) begin
        continue;
      end
      departures_of[flow] = 1;
      if (second_at.exists(flow)) begin
        int stage;
        stage = int'(at - second_at[flow] - (lag - 3));
        stages.push_back(stage);
        if (stage >= 1 && stage <= 3) begin
          met[stage]++;
        end
        if (stage == 0) begin
          huila_tm_tb.fail($sformatf("owed sends: flow %0d sent while the admit of its later packet stood in A0", flow));
        end
      end
      next = -1;
      foreach (departures_of[f]) begin
        if (departures_of[f] == 0 && f > flow && next < 0) begin
          next = f;
        end
      end
      if (next >= 0) begin
        longint arrival;
        arrival = at + 4 * (next - flow) - (lag - 3) - OWED_PLAN[planned % 8];
        if (arrival > huila_tm_tb.cycle + 1) begin
          huila_tm_tb.source.send_at(next, OWED_SECOND, 0, OWED_PORT, arrival - 1);
          planned++;
          while (huila_tm_tb.source.outstanding() != 0) begin
            huila_tm_tb.common.cycles(1);
          end
          second_at[next] = huila_tm_tb.source.last_accepted_at;
        end
      end
    end
    huila_tm_tb.common.wait_drained(6000);

    // every flow departed once for each packet, and V moved by the
    // increments of the departures after its base
    foreach (departures_of[f]) begin
      departures_of[f] = 0;
    end
    for (int i = 0; i < huila_tm_tb.common.log_size(OWED_PORT); i++) begin
      int flow;
      flow = huila_tm_tb.common.log_flow(OWED_PORT, i);
      if (departures_of.exists(flow)) begin
        departures_of[flow]++;
        if (i >= counted) begin
          expected_moved += owed_increment(departures_of[flow] == 1 ? OWED_LENGTH : OWED_SECOND);
        end
      end
    end
    foreach (departures_of[f]) begin
      int packets;
      packets = second_at.exists(f) ? 2 : 1;
      if (departures_of[f] != packets) begin
        huila_tm_tb.fail($sformatf("owed sends: flow %0d departs %0d times for %0d packets", f, departures_of[f], packets));
      end
    end
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * OWED_PORT), value);
    moved = int'(18'(value[17:0] - time_before));
    if (moved != expected_moved) begin
      huila_tm_tb.fail($sformatf("owed sends: V of port %0d moved %0d over the sends, their increments add up to %0d", OWED_PORT, moved, expected_moved));
    end
    $display("owed sends: K %0d, %0d of %0d new flows sent after the backlog, %0d later packets placed, admit stage at the send %s, A1 %0d, A2 %0d, A3 %0d, V moved %0d",
             lag, huila_tm_tb.common.log_size(OWED_PORT) - counted - second_at.size(), OWED_TARGETS, second_at.size(), listing(stages), met[1], met[2], met[3], moved);
    if (met[1] + met[2] + met[3] == 0) begin
      huila_tm_tb.fail("owed sends: no send met an admit of its flow in A1 to A3, so the run misses its case");
    end
  endtask

endmodule
