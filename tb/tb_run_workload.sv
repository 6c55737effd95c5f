module tb_run_workload;

  // Arrivals come at one a cycle for all ports together, and four ports at
  // one departure per two cycles take two, so the window measures the rate
  // at which a backlog drains. The backlog is built with every egress
  // stopped. 4,000 arrivals give each of the 12 flows a port outside the
  // steady class about 40 packets, more than such a flow departs net of its
  // own arrivals in the ramp and the window. Every port must keep at least
  // ceil(19 / 2) flows with a packet waiting throughout the window, the
  // flows that the departure loop at E = 1 needs.
  localparam int FLOWS_PER_PORT = 24;
  localparam int LOOP_FLOWS = 10;
  localparam int STEADY_CLASS = 5;
  localparam int BUILD = 4000;
  localparam int RAMP = 200;
  localparam int WINDOW = 1000;
  localparam int TAIL = 1600;

  int fewest_waiting [4];
  logic watching;

  initial begin
    watching = 1'b0;
  end

  // flows of each port with a packet waiting, lowest in the window
  always @(posedge huila_tm_tb.clk) begin
    if (watching && huila_tm_tb.cycle >= huila_tm_tb.window_first && huila_tm_tb.cycle < huila_tm_tb.window_last) begin
      for (int p = 0; p < 4; p++) begin
        int waiting;
        waiting = 0;
        for (int k = 0; k < FLOWS_PER_PORT; k++) begin
          if (huila_tm_tb.buffer.backlog(flow_of(p, k)) > 0) begin
            waiting++;
          end
        end
        if (waiting < fewest_waiting[p]) begin
          fewest_waiting[p] = waiting;
        end
      end
    end
  end

  // Port p carries flows 8 * (4k + p). All of them share bank 0 under the
  // old map flow[2:0], and the hash spreads them over the eight banks.
  function automatic int flow_of(input int port, input int k);
    return 8 * (4 * k + port);
  endfunction

  // odd flows in the steady class, even ones spread over eight classes a port
  function automatic int class_of(input int port, input int k);
    return k % 2 == 1 ? STEADY_CLASS : (k / 2) % 8 + 8 * (port % 2);
  endfunction

  function automatic int length_of(input int index);
    int mixed;
    mixed = (index * 1103515245 + 12345) & 32'h7fff_ffff;
    return 64 + (mixed >> 8) % 1455;
  endfunction

  task automatic run();
    int     total;
    longint first;
    longint lowest;
    longint window_drops [2];
    longint window_arrivals [2];
    longint drops_before;
    longint arrivals_before;
    longint started;
    int     waiting_at_start [4];

    huila_tm_tb.common.power_up();
    huila_tm_tb.common.calibrate_stamp();

    // Half the flows are in a class whose average sits in the drop region,
    // and the others spread over all sixteen classes.
    huila_tm_tb.settings.wred(STEADY_CLASS, 4, 2, 3, 4, 2);

    // backlog with departures held, then arrivals every cycle with every
    // port departing
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 3;
      huila_tm_tb.return_latency[p] = 0;
    end
    total = BUILD + RAMP + WINDOW + TAIL;
    for (int i = 0; i < total; i++) begin
      int p;
      int k;
      p = i % 4;
      k = (i / 4) % FLOWS_PER_PORT;
      huila_tm_tb.source.send(flow_of(p, k), length_of(i), class_of(p, k), p, 0);
    end
    huila_tm_tb.common.cycles(BUILD);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 0;
    end
    first = huila_tm_tb.cycle + RAMP;
    huila_tm_tb.window_first = first;
    huila_tm_tb.window_last = first + WINDOW;
    huila_tm_tb.source.open_window(first, first + WINDOW);
    for (int p = 0; p < 4; p++) begin
      fewest_waiting[p] = FLOWS_PER_PORT;
    end
    watching = 1'b1;

    // Drop rate of the steady class in both halves of the window. Its depth
    // and average are read while flows depart.
    huila_tm_tb.common.cycles(RAMP);
    for (int p = 0; p < 4; p++) begin
      waiting_at_start[p] = 0;
      for (int k = 0; k < FLOWS_PER_PORT; k++) begin
        waiting_at_start[p] += huila_tm_tb.buffer.backlog(flow_of(p, k));
      end
    end
    for (int half = 0; half < 2; half++) begin
      drops_before = huila_tm_tb.model.drops_of_class[STEADY_CLASS];
      arrivals_before = huila_tm_tb.model.verdicts_of_class[STEADY_CLASS];
      started = huila_tm_tb.cycle;
      huila_tm_tb.common.check_class(STEADY_CLASS);
      huila_tm_tb.common.cycles(int'(started + WINDOW / 2 - huila_tm_tb.cycle));
      window_drops[half] = huila_tm_tb.model.drops_of_class[STEADY_CLASS] - drops_before;
      window_arrivals[half] = huila_tm_tb.model.verdicts_of_class[STEADY_CLASS] - arrivals_before;
    end
    watching = 1'b0;
    $display("packets waiting at the window's start by port %0d %0d %0d %0d, fewest flows with a packet waiting in it %0d %0d %0d %0d",
             waiting_at_start[0], waiting_at_start[1], waiting_at_start[2], waiting_at_start[3],
             fewest_waiting[0], fewest_waiting[1], fewest_waiting[2], fewest_waiting[3]);
    for (int p = 0; p < 4; p++) begin
      if (huila_tm_tb.buffer.busy_flows_on(p) == 0) begin
        huila_tm_tb.fail($sformatf("port %0d ran out of backlog in the window", p));
      end
      if (fewest_waiting[p] < LOOP_FLOWS) begin
        huila_tm_tb.fail($sformatf("port %0d kept only %0d flows with a packet waiting in the window, the departure loop needs %0d", p, fewest_waiting[p], LOOP_FLOWS));
      end
    end

    lowest = huila_tm_tb.egress0.window_departures;
    lowest = huila_tm_tb.egress1.window_departures < lowest ? huila_tm_tb.egress1.window_departures : lowest;
    lowest = huila_tm_tb.egress2.window_departures < lowest ? huila_tm_tb.egress2.window_departures : lowest;
    lowest = huila_tm_tb.egress3.window_departures < lowest ? huila_tm_tb.egress3.window_departures : lowest;
    $display("window of %0d cycles: %0d arrivals, departures by port %0d %0d %0d %0d", WINDOW, huila_tm_tb.source.window_accepted,
             huila_tm_tb.egress0.window_departures, huila_tm_tb.egress1.window_departures, huila_tm_tb.egress2.window_departures, huila_tm_tb.egress3.window_departures);
    $display("class %0d drops: %0d of %0d, then %0d of %0d; %0d decided by the model, %0d within its bounds",
             STEADY_CLASS, window_drops[0], window_arrivals[0], window_drops[1], window_arrivals[1],
             huila_tm_tb.model.certain_drops_of_class[STEADY_CLASS], huila_tm_tb.model.open_of_class[STEADY_CLASS]);
    huila_tm_tb.figure("arrivals_per_kcycle", huila_tm_tb.source.window_accepted * 1000 / WINDOW);
    huila_tm_tb.figure("departures_per_kcycle", lowest * 1000 / WINDOW);

    // every class's depth and average while traffic goes on
    for (int c = 0; c < 16; c++) begin
      huila_tm_tb.common.check_class(c);
    end

    huila_tm_tb.common.wait_drained(20000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * STEADY_CLASS), 32'h0, 32'h0000_0fff);
    $display("admitted %0d, departed %0d, dropped %0d (red %0d)", huila_tm_tb.buffer.admitted, huila_tm_tb.buffer.departed, huila_tm_tb.model.drops, huila_tm_tb.model.reds);
  endtask

endmodule
