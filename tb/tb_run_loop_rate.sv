module tb_run_loop_rate;

  // the departure loop is 20 + E cycles for an egress that returns E cycles
  // after it takes the departure
  localparam int LOOP_BASE = 20;
  localparam int TOLERANCE_PERCENT = 10;
  localparam int LOOPS = 20;

  // flows 0, 9, 18 and 27 all map to bank 0
  int same_bank [4] = '{0, 9, 18, 27};

  function automatic longint departures_of(input int port);
    case (port)
      0: return huila_tm_tb.egress0.departures;
      1: return huila_tm_tb.egress1.departures;
      2: return huila_tm_tb.egress2.departures;
      default: return huila_tm_tb.egress3.departures;
    endcase
  endfunction

  function automatic void check_rate(input string what, input longint measured, input longint cycles, input real expected);
    real rate;
    rate = real'(measured) / real'(cycles);
    $display("%s: %0d departures in %0d cycles, %0.3f a cycle, %0.3f expected", what, measured, cycles, rate, expected);
    if (rate < expected * (100 - TOLERANCE_PERCENT) / 100.0 || rate > expected * (100 + TOLERANCE_PERCENT) / 100.0) begin
      huila_tm_tb.fail($sformatf("%s departs %0.3f a cycle, the loop gives %0.3f", what, rate, expected));
    end
  endfunction

  // departures of one flow on port 0 are at least a loop apart
  function automatic void check_spacing(input int loop);
    longint last_of [int];
    longint closest;
    closest = 1 << 30;
    foreach (huila_tm_tb.egress0.log[i]) begin
      int flow;
      flow = huila_tm_tb.egress0.log[i].flow;
      if (last_of.exists(flow) && huila_tm_tb.egress0.log[i].at - last_of[flow] < closest) begin
        closest = huila_tm_tb.egress0.log[i].at - last_of[flow];
      end
      last_of[flow] = huila_tm_tb.egress0.log[i].at;
    end
    if (closest < loop) begin
      huila_tm_tb.fail($sformatf("departures of one flow %0d cycles apart, the loop is %0d", closest, loop));
    end
    huila_tm_tb.egress0.log.delete();
  endfunction

  // n backlogged flows on port 0, each departing once a loop
  task automatic few_flows(input int count, input int egress_cycles);
    int     loop;
    longint counted;
    loop = LOOP_BASE + egress_cycles;
    huila_tm_tb.return_latency[0] = egress_cycles - 1;
    huila_tm_tb.egress0.record = 1'b1;
    for (int k = 0; k < LOOPS + 10; k++) begin
      for (int f = 0; f < count; f++) begin
        huila_tm_tb.source.send(600 + f, 64, 0, 0, 0);
      end
    end
    huila_tm_tb.common.cycles(4 * loop);
    counted = huila_tm_tb.egress0.departures;
    huila_tm_tb.common.cycles(LOOPS * loop);
    check_rate($sformatf("%0d flows, egress E = %0d", count, egress_cycles), huila_tm_tb.egress0.departures - counted, LOOPS * loop, real'(count) / real'(loop));
    huila_tm_tb.common.wait_drained(20000);
    check_spacing(loop);
    huila_tm_tb.egress0.record = 1'b0;
  endtask

  task automatic run();
    longint counted [4];
    longint first;
    int     window;

    huila_tm_tb.common.power_up();

    few_flows(1, 1);
    few_flows(4, 1);
    few_flows(8, 1);
    few_flows(4, 6);

    // Four busy flows in one bank, one a port, arrivals every cycle spread
    // over them: arrivals stay at one a cycle and each port departs at the
    // loop rate.
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.return_latency[p] = 0;
    end
    window = LOOPS * (LOOP_BASE + 1);
    for (int i = 0; i < window + 200; i++) begin
      huila_tm_tb.source.send(same_bank[i % 4], 64, 0, i % 4, 0);
    end
    huila_tm_tb.common.cycles(100);
    first = huila_tm_tb.cycle;
    huila_tm_tb.source.open_window(first, first + window);
    for (int p = 0; p < 4; p++) begin
      counted[p] = departures_of(p);
    end
    huila_tm_tb.common.cycles(window);
    $display("one bank: %0d arrivals in %0d cycles", huila_tm_tb.source.window_accepted, window);
    if (huila_tm_tb.source.window_accepted < window) begin
      huila_tm_tb.fail($sformatf("four busy flows in one bank take %0d arrivals in %0d cycles", huila_tm_tb.source.window_accepted, window));
    end
    for (int p = 0; p < 4; p++) begin
      check_rate($sformatf("flow %0d in bank 0 on port %0d", same_bank[p], p), departures_of(p) - counted[p], window, 1.0 / real'(LOOP_BASE + 1));
    end
    huila_tm_tb.common.wait_drained(40000);
  endtask

endmodule
