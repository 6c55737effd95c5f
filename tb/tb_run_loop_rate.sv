module tb_run_loop_rate;

  // A flow departs again 18 + E cycles after its departure, for an egress
  // that returns E cycles after it takes the departure. Each port has its own
  // look-up lane and in-flight ring of 9 entries, each entry held for 12 + E
  // cycles, so a port with n backlogged flows departs
  // min(0.5, n / (18 + E), 9 / (12 + E)) times a cycle whatever the other
  // ports do. Rates are held to the bench's own tolerance of 10 %, the
  // spacing exactly.
  localparam int LOOP_BASE = 18;
  localparam int RING_ENTRIES = 9;
  localparam int RING_BASE = 12;
  localparam int TOLERANCE_PERCENT = 10;
  localparam int LOOPS = 20;
  localparam int FLOW_FIRST = 600;
  localparam int PACKETS = LOOPS + 10;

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

  function automatic real port_rate(input int flows, input int egress_cycles);
    real rate;
    real ring_rate;
    rate = real'(flows) / real'(LOOP_BASE + egress_cycles);
    rate = rate < 0.5 ? rate : 0.5;
    ring_rate = real'(RING_ENTRIES) / real'(RING_BASE + egress_cycles);
    return rate < ring_rate ? rate : ring_rate;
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
    $display("closest departures of one flow on port 0: %0d cycles, loop %0d", closest, loop);
    if (closest < loop) begin
      huila_tm_tb.fail($sformatf("departures of one flow %0d cycles apart, the loop is %0d", closest, loop));
    end
    huila_tm_tb.egress0.log.delete();
  endfunction

  // n backlogged flows on each of the first ports, built up with departures
  // held and then measured over LOOPS loops
  task automatic busy_ports(input int ports, input int count, input int egress_cycles);
    int     loop;
    longint counted [4];
    loop = LOOP_BASE + egress_cycles;
    for (int p = 0; p < ports; p++) begin
      huila_tm_tb.return_latency[p] = egress_cycles - 1;
      huila_tm_tb.ready_mode[p] = 3;
    end
    huila_tm_tb.egress0.log.delete();
    huila_tm_tb.egress0.record = 1'b1;
    for (int k = 0; k < PACKETS; k++) begin
      for (int f = 0; f < count; f++) begin
        for (int p = 0; p < ports; p++) begin
          huila_tm_tb.source.send(FLOW_FIRST + 16 * p + f, 64, 0, p, 0);
        end
      end
    end
    huila_tm_tb.common.wait_verdicts(ports * count * PACKETS + 200);
    for (int p = 0; p < ports; p++) begin
      huila_tm_tb.ready_mode[p] = 0;
    end

    huila_tm_tb.common.cycles(4 * loop);
    for (int p = 0; p < ports; p++) begin
      counted[p] = departures_of(p);
    end
    huila_tm_tb.common.cycles(LOOPS * loop);
    for (int p = 0; p < ports; p++) begin
      check_rate($sformatf("%0d flows on port %0d of %0d, egress E = %0d", count, p, ports, egress_cycles), departures_of(p) - counted[p], LOOPS * loop, port_rate(count, egress_cycles));
    end
    huila_tm_tb.common.wait_drained(20000);
    check_spacing(loop);
    huila_tm_tb.egress0.record = 1'b0;
  endtask

  task automatic run();
    longint counted [4];
    longint first;
    int     window;

    huila_tm_tb.common.power_up();

    // below the port's limit, at the limit (ceil(19 / 2) flows) on one, two
    // and four ports, a slower egress, the last E at which the ring still
    // gives 0.5, and an egress so slow that the ring limits one port and
    // all four to 9 / 24
    busy_ports(1, 1, 1);
    busy_ports(1, 4, 1);
    busy_ports(1, 8, 1);
    busy_ports(1, 10, 1);
    busy_ports(2, 10, 1);
    busy_ports(4, 10, 1);
    busy_ports(1, 4, 6);
    busy_ports(4, 12, 6);
    busy_ports(1, 16, 12);
    busy_ports(4, 16, 12);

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
      check_rate($sformatf("flow %0d in bank 0 on port %0d", same_bank[p], p), departures_of(p) - counted[p], window, port_rate(1, 1));
    end
    huila_tm_tb.common.wait_drained(40000);
  endtask

endmodule
