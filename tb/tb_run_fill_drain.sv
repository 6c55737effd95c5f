module tb_run_fill_drain;

  localparam int FLOWS = 1024;

  // Port 2: flows of one length, so their tags tie and they leave in flow
  // number order. V stops moving about 20 admits after the port is held,
  // once its departure FIFO is full.
  localparam int TIE_PORT = 2;
  localparam int TIES = 64;
  localparam int TIE_FIRST = 400;
  localparam int TIE_EARLY = 24;

  // Admits before the departure FIFO and the look-up slots are full may be
  // looked up at once and move V, so the order check starts after them.
  localparam int EARLY = 64;

  // Flow f has length 16 (j + 1) for its own j, so at weight 0 every flow
  // has its own increment j + 1. The lengths stay within the shaper burst.
  function automatic int rank_of(input int flow);
    return (flow * 613) % FLOWS;
  endfunction

  task automatic ties();
    int order;
    int previous;
    int checked;
    huila_tm_tb.ready_mode[TIE_PORT] = 3;
    huila_tm_tb.common.log_start(TIE_PORT);
    for (int k = 0; k < TIES; k++) begin
      huila_tm_tb.source.send(TIE_FIRST + (k * 37) % TIES, 700, 0, TIE_PORT, 0);
    end
    huila_tm_tb.common.wait_verdicts(500);
    huila_tm_tb.common.cycles(50);
    huila_tm_tb.ready_mode[TIE_PORT] = 0;
    huila_tm_tb.common.wait_drained(3000);
    previous = -1;
    order = 0;
    checked = 0;
    foreach (huila_tm_tb.egress2.log[i]) begin
      int flow;
      int admitted_as;
      flow = huila_tm_tb.egress2.log[i].flow;
      admitted_as = -1;
      for (int k = 0; k < TIES; k++) begin
        if (TIE_FIRST + (k * 37) % TIES == flow) begin
          admitted_as = k;
        end
      end
      if (admitted_as >= TIE_EARLY) begin
        if (flow <= previous) begin
          order++;
          huila_tm_tb.fail($sformatf("equal tags: flow %0d departs after flow %0d", flow, previous));
        end
        previous = flow;
        checked++;
      end
    end
    $display("equal tags: %0d departures checked, %0d out of flow order", checked, order);
  endtask

  // All 1,024 flows at once, 256 a port, so every queue spills into its
  // heap. Each port's increments are its own permutation of 1 to 256.
  localparam int PORT_EARLY = 24;

  function automatic int port_rank(input int flow);
    return ((flow / 4) * 97) % 256;
  endfunction

  task automatic every_port();
    int admitted_on [FLOWS];
    int count_on [4];
    int previous [4];
    int wrong;
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 3;
      count_on[p] = 0;
      previous[p] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.common.log_start(p);
    end
    for (int k = 0; k < FLOWS; k++) begin
      int flow;
      flow = (k * 613 + 5) % FLOWS;
      admitted_on[flow] = count_on[flow % 4];
      count_on[flow % 4]++;
      huila_tm_tb.source.send(flow, 16 * (port_rank(flow) + 1), 0, flow % 4, 0);
    end
    huila_tm_tb.common.wait_verdicts(3000);
    huila_tm_tb.common.cycles(100);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 1;
    end
    huila_tm_tb.common.wait_drained(6000);

    // each port's late admits leave in increasing increment
    wrong = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < huila_tm_tb.common.log_size(p); i++) begin
        int flow;
        flow = huila_tm_tb.common.log_flow(p, i);
        if (admitted_on[flow] >= PORT_EARLY) begin
          if (port_rank(flow) <= previous[p]) begin
            wrong++;
            if (wrong <= 10) begin
              huila_tm_tb.fail($sformatf("port %0d: flow %0d with increment %0d after increment %0d", p, flow, port_rank(flow) + 1, previous[p] + 1));
            end
          end
          previous[p] = port_rank(flow);
        end
      end
    end
    $display("every port: %0d departures by port %0d %0d %0d %0d, %0d out of order", FLOWS, huila_tm_tb.egress0.log.size(),
             huila_tm_tb.egress1.log.size(), huila_tm_tb.egress2.log.size(), huila_tm_tb.egress3.log.size(), wrong);
  endtask

  // Deep backlog on every port: 200 flows a port with three packets each, so
  // returning flows enter the heaps by replace. Equal lengths give equal
  // increments, so every round leaves in flow number order.
  localparam int DEEP = 800;
  localparam int DEEP_PACKETS = 3;

  task automatic deep();
    int admitted_on [FLOWS];
    int count_on [4];
    int round_of [FLOWS];
    int last_key [4];
    int wrong;
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 3;
      huila_tm_tb.return_latency[p] = 0;
      count_on[p] = 0;
      last_key[p] = -1;
      huila_tm_tb.common.log_start(p);
    end
    for (int k = 0; k < DEEP; k++) begin
      int flow;
      flow = (k * 613 + 11) % DEEP;
      admitted_on[flow] = count_on[flow % 4];
      count_on[flow % 4]++;
      round_of[flow] = 0;
      huila_tm_tb.source.send(flow, 500, 0, flow % 4, 0);
    end
    for (int k = 0; k < DEEP * (DEEP_PACKETS - 1); k++) begin
      huila_tm_tb.source.send(k % DEEP, 500, 0, (k % DEEP) % 4, 0);
    end
    huila_tm_tb.common.wait_verdicts(DEEP * DEEP_PACKETS + 2000);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 0;
    end
    huila_tm_tb.common.wait_drained(DEEP * DEEP_PACKETS + 4000);

    // (round, flow) rises along each port's departures of late admits
    wrong = 0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < huila_tm_tb.common.log_size(p); i++) begin
        int flow;
        int key;
        flow = huila_tm_tb.common.log_flow(p, i);
        key = round_of[flow] * FLOWS + flow;
        round_of[flow]++;
        if (admitted_on[flow] >= PORT_EARLY) begin
          if (key <= last_key[p]) begin
            wrong++;
            if (wrong <= 10) begin
              huila_tm_tb.fail($sformatf("port %0d: flow %0d in round %0d departs after key %0d", p, flow, key / FLOWS, last_key[p]));
            end
          end
          last_key[p] = key;
        end
      end
    end
    $display("deep backlog: %0d departures, %0d out of round order", DEEP * DEEP_PACKETS, wrong);
  endtask

  // A port drains 64 flows at one departure every two cycles while new flows
  // arrive for it at one a cycle. That is one and a half enqueues a cycle for
  // a queue that takes one, so admits of new flows run out of credits and
  // wait as owed words for the sweeper.
  task automatic owed(input int port);
    logic [31:0] value;
    int          owed_most;
    huila_tm_tb.ready_mode[port] = 3;
    huila_tm_tb.return_latency[port] = 0;
    for (int k = 0; k < 4; k++) begin
      for (int f = 0; f < 64; f++) begin
        huila_tm_tb.source.send(f, 64 + 23 * f, 0, port, 0);
      end
    end
    huila_tm_tb.common.wait_verdicts(1000);
    huila_tm_tb.ready_mode[port] = 0;
    for (int f = 64; f < 64 + 400; f++) begin
      huila_tm_tb.source.send(f, 64 + (f * 37) % 1400, 0, port, 0);
    end
    owed_most = 0;
    while (huila_tm_tb.source.outstanding() > 0) begin
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.OCCUPANCY, value);
      owed_most = int'(value[26:16]) > owed_most ? int'(value[26:16]) : owed_most;
    end
    huila_tm_tb.common.wait_drained(8000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.OCCUPANCY, 32'h0, 32'hffff_ffff);
    $display("port %0d owed enqueues: at most %0d owed words seen", port, owed_most);
  endtask

  // Random traffic over 1,000 flows on all ports, with random lengths,
  // egress latencies and ready patterns, so that the heaps see inserts,
  // replaces and deletes at every spacing. Conservation is the check.
  localparam int MIXED_FLOWS = 1000;
  localparam int MIXED_ARRIVALS = 6000;

  task automatic mixed();
    int flow;
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 2;
      huila_tm_tb.ready_percent[p] = 40 + 15 * p;
      huila_tm_tb.return_latency[p] = 2 * p;
      huila_tm_tb.snapshot_at_return[p] = p % 2 == 1;
    end
    for (int i = 0; i < MIXED_ARRIVALS; i++) begin
      flow = (i < MIXED_FLOWS) ? (i * 389) % MIXED_FLOWS : $urandom_range(MIXED_FLOWS - 1);
      huila_tm_tb.source.send(flow, 64 + $urandom_range(1436), 0, flow % 4, 0);
    end
    huila_tm_tb.common.wait_drained(MIXED_ARRIVALS + 20000);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 0;
      huila_tm_tb.snapshot_at_return[p] = 1'b0;
    end
    $display("mixed traffic: %0d arrivals over %0d flows", MIXED_ARRIVALS, MIXED_FLOWS);
  endtask

  function automatic longint departures_of(input int port);
    case (port)
      0: return huila_tm_tb.egress0.departures;
      1: return huila_tm_tb.egress1.departures;
      2: return huila_tm_tb.egress2.departures;
      default: return huila_tm_tb.egress3.departures;
    endcase
  endfunction

  // every flow on one port, admitted at one per cycle in a scrambled order
  // and drained at one departure every two cycles
  task automatic one_port(input int port);
    int     admitted_as [FLOWS];
    int     previous;
    int     checked;
    int     order;
    longint low_before;
    longint admitted_before;
    longint departures_before;

    huila_tm_tb.ready_mode[port] = 3;
    huila_tm_tb.return_latency[port] = 0;
    huila_tm_tb.common.log_start(port);
    low_before = huila_tm_tb.source.ready_low_cycles;
    admitted_before = huila_tm_tb.buffer.admitted;
    for (int k = 0; k < FLOWS; k++) begin
      int flow;
      flow = (k * 389 + 17 * port) % FLOWS;
      admitted_as[flow] = k;
      huila_tm_tb.source.send(flow, 16 * (rank_of(flow) + 1), 0, port, 0);
    end
    huila_tm_tb.common.wait_verdicts(3000);
    if (huila_tm_tb.source.ready_low_cycles != low_before) begin
      huila_tm_tb.fail($sformatf("arr_ready fell for %0d cycles while 1,024 flows were admitted", huila_tm_tb.source.ready_low_cycles - low_before));
    end
    if (huila_tm_tb.buffer.admitted - admitted_before != FLOWS) begin
      huila_tm_tb.fail($sformatf("%0d of %0d packets admitted", huila_tm_tb.buffer.admitted - admitted_before, FLOWS));
    end
    huila_tm_tb.common.cycles(100);

    huila_tm_tb.ready_mode[port] = 1;
    huila_tm_tb.common.cycles(200);
    departures_before = departures_of(port);
    huila_tm_tb.common.cycles(1000);
    if (departures_of(port) - departures_before < 495) begin
      huila_tm_tb.fail($sformatf("port %0d drained %0d in 1,000 cycles, below one every two cycles", port, departures_of(port) - departures_before));
    end
    huila_tm_tb.common.wait_drained(5000);

    // every late admit departs in increasing increment
    previous = -1;
    checked = 0;
    order = 0;
    for (int i = 0; i < huila_tm_tb.common.log_size(port); i++) begin
      int flow;
      flow = huila_tm_tb.common.log_flow(port, i);
      if (admitted_as[flow] >= EARLY) begin
        if (rank_of(flow) <= previous) begin
          if (order < 10) begin
            huila_tm_tb.fail($sformatf("port %0d departure %0d: flow %0d with increment %0d after increment %0d", port, i, flow, rank_of(flow) + 1, previous + 1));
          end
          order++;
        end
        previous = rank_of(flow);
        checked++;
      end
    end
    if (huila_tm_tb.common.log_size(port) != FLOWS) begin
      huila_tm_tb.fail($sformatf("port %0d: %0d departures for %0d flows", port, huila_tm_tb.common.log_size(port), FLOWS));
    end
    $display("port %0d: 1,024 flows, order checked over %0d departures, %0d out of order", port, checked, order);
  endtask

  // A port whose egress takes about one departure in seven cycles keeps
  // its departure FIFO nearly full, so that look-up results land in its last
  // slots in the same cycles as departures leave it.
  localparam int SLOW_FLOWS = 24;
  localparam int SLOW_PACKETS = 4;
  localparam int SLOW_PERCENT = 15;

  task automatic slow_egress(input int port);
    huila_tm_tb.ready_mode[port] = 2;
    huila_tm_tb.ready_percent[port] = SLOW_PERCENT;
    huila_tm_tb.return_latency[port] = 0;
    for (int k = 0; k < SLOW_PACKETS; k++) begin
      for (int f = 0; f < SLOW_FLOWS; f++) begin
        huila_tm_tb.source.send(32 * port + f, 64 + 37 * f + 5 * k, 0, port, 0);
      end
    end
    huila_tm_tb.common.wait_drained(SLOW_FLOWS * SLOW_PACKETS * 20);
    huila_tm_tb.ready_mode[port] = 0;
    huila_tm_tb.ready_percent[port] = 100;
  endtask

  task automatic run();
    huila_tm_tb.common.power_up();
    for (int p = 0; p < 4; p++) begin
      slow_egress(p);
    end
    for (int p = 0; p < 4; p++) begin
      one_port(p);
    end
    ties();
    every_port();
    deep();
    for (int p = 0; p < 4; p++) begin
      owed(p);
    end
    mixed();
  endtask

endmodule
