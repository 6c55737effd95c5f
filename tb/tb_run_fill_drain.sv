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

  // V of one port is moved APART past V of another. An owed word sent with
  // the wrong port's V then moves V by more than the owed run can.
  localparam int APART_FLOW = 1000;
  localparam int APART = 98304;

  task automatic apart(input int port, input int other);
    logic [31:0] value;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    huila_tm_tb.common.move_time(other, value[17:0] + 18'(APART), APART_FLOW);
  endtask

  // A port drains 64 flows at one departure every two cycles while new flows
  // arrive for it at one a cycle. That is one and a half enqueues a cycle for
  // a queue that takes one, so admits of new flows run out of credits and
  // wait as owed words for the sweeper. Every tag is formed at most one
  // increment past V, so each look-up moves V by at most the largest one.
  localparam int OWED_INCREMENT = (64 + 23 * 63) / 16;

  task automatic owed(input int port);
    logic [31:0] value;
    logic [17:0] first_time;
    longint      departures_before;
    longint      departed;
    int          moved;
    int          owed_most;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    first_time = value[17:0];
    departures_before = departures_of(port);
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
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    moved = int'(18'(value[17:0] - first_time));
    departed = departures_of(port) - departures_before;
    $display("port %0d owed enqueues: at most %0d owed words seen, V moved %0d in %0d departures", port, owed_most, moved, departed);
    if (moved > departed * OWED_INCREMENT) begin
      huila_tm_tb.fail($sformatf("port %0d: V moved %0d in %0d departures, more than %0d a departure", port, moved, departed, OWED_INCREMENT));
    end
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

  // Every port drains a heap deep into its SRAM levels by replaces, one
  // every two cycles, while new flows arrive for it. Their enqueues add
  // inserts, which walk into the SRAM levels close behind the sift-downs.
  // An insert that entered three cycles behind a sift-down would write the
  // same level in one cycle and lose an entry, so every packet must still
  // depart once.
  localparam int INSERT_BACKLOG = 120;
  localparam int INSERT_PACKETS = 3;
  localparam int INSERT_NEW = 130;

  task automatic deep_inserts();
    longint departed_before;
    longint departed;
    int     expected;
    departed_before = 0;
    for (int p = 0; p < 4; p++) begin
      departed_before += departures_of(p);
      huila_tm_tb.ready_mode[p] = 3;
      huila_tm_tb.return_latency[p] = 0;
    end
    for (int k = 0; k < INSERT_BACKLOG * INSERT_PACKETS * 4; k++) begin
      int flow;
      flow = (k * 613) % (INSERT_BACKLOG * 4);
      huila_tm_tb.source.send(flow, 320 + 16 * (flow % 5), 0, flow % 4, 0);
    end
    huila_tm_tb.common.wait_verdicts(INSERT_BACKLOG * INSERT_PACKETS * 4 + 2000);
    huila_tm_tb.common.cycles(100);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 0;
    end
    for (int k = 0; k < INSERT_NEW * 4; k++) begin
      int flow;
      flow = INSERT_BACKLOG * 4 + k;
      huila_tm_tb.source.send(flow, 64 + 16 * (k % 23), 0, flow % 4, k % 3);
    end
    huila_tm_tb.common.wait_drained(INSERT_BACKLOG * INSERT_PACKETS * 4 + 6000);
    departed = -departed_before;
    for (int p = 0; p < 4; p++) begin
      departed += departures_of(p);
    end
    expected = INSERT_BACKLOG * INSERT_PACKETS * 4 + INSERT_NEW * 4;
    if (departed != longint'(expected)) begin
      huila_tm_tb.fail($sformatf("deep heaps with inserts: %0d departures for %0d packets", departed, expected));
    end
    $display("deep heaps with inserts: %0d backlogged flows a port, %0d new flows a port, %0d departures", INSERT_BACKLOG, INSERT_NEW, departed);
  endtask

  // Port 0 holds a deep heap while its egress runs for a few cycles and
  // stops, so the sorter is left with room for a few entries. New flows of
  // 1,500 bytes then come 2 and 4 cycles apart, later than the heap's root,
  // so the queue takes them by replaces until the sorter is full and by
  // inserts after it. Now and then an insert held behind a sift-down of its
  // own level-5 node would enter the SRAM levels three cycles behind another
  // sift-down, which the interlock must stop, since both would write one
  // level in the same cycle. Every packet must depart once.
  localparam int HELD_BACKLOG = 150;
  localparam int HELD_PACKETS = 3;
  localparam int HELD_NEW = 16;
  localparam int HELD_ROUNDS = 80;

  task automatic held_inserts(input int port);
    longint departed_before;
    int     packets;
    departed_before = departures_of(port);
    huila_tm_tb.ready_mode[port] = 3;
    huila_tm_tb.return_latency[port] = 1;
    packets = 0;
    for (int k = 0; k < HELD_BACKLOG * HELD_PACKETS; k++) begin
      huila_tm_tb.source.send((k * 613) % HELD_BACKLOG, 64, 0, port, 0);
      packets++;
    end
    huila_tm_tb.common.wait_verdicts(3000);
    huila_tm_tb.common.cycles(50);
    for (int r = 0; r < HELD_ROUNDS; r++) begin
      huila_tm_tb.ready_mode[port] = 0;
      huila_tm_tb.common.cycles(20 + r % 7);
      huila_tm_tb.ready_mode[port] = 3;
      huila_tm_tb.common.cycles(40);
      for (int k = 0; k < HELD_NEW; k++) begin
        huila_tm_tb.source.send(HELD_BACKLOG + HELD_NEW * r + k, 1500, 0, port, ((k + r) % 3 == 0) ? 1 : 3);
        packets++;
      end
      huila_tm_tb.common.wait_verdicts(500);
      huila_tm_tb.common.cycles(30);
    end
    huila_tm_tb.ready_mode[port] = 0;
    huila_tm_tb.common.wait_drained(6000);
    if (departures_of(port) - departed_before != longint'(packets)) begin
      huila_tm_tb.fail($sformatf("held inserts: %0d departures for %0d packets", departures_of(port) - departed_before, packets));
    end
    $display("held inserts: port %0d, %0d rounds of %0d new flows over %0d backlogged flows, %0d departures", port, HELD_ROUNDS, HELD_NEW,
             HELD_BACKLOG, departures_of(port) - departed_before);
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

  // Replaces down one path. Every flow of one port has two packets of 64
  // bytes, so the first entries share one tag, the second ones the next, and
  // the flow number orders each round. Flows 0 to 15 fill the sorter, and the
  // others are admitted with departures held, in the order that puts flow
  // 16 + r at the heap node of pre-order rank r (each lands where the
  // insert's counts send it, since it is later than every node above). Every
  // left subtree then precedes its right neighbour, so the heap's successive
  // minimums come down one path, and each returning entry sinks to a leaf.
  // The drain runs at the fastest egress.
  localparam int PATH_PORT = 1;
  localparam int PATH_SORTER = 16;
  localparam int PATH_HEAP = FLOWS - PATH_SORTER;
  localparam int PATH_LENGTH = 64;
  localparam int HEAP_NODES = 1023;

  // weight 0 and no shaper deficit
  localparam int PATH_INCREMENT = PATH_LENGTH / 16;

  // The stretch is the rest of the first round once the sorter's own
  // entries have gone, so every departure in it came up by a replace.
  localparam int STRETCH_FIRST = 32;
  localparam int STRETCH_LAST = FLOWS - 1;

  localparam int SHARED_PERCENT = 90;

  tb_heap_model heap ();

  task automatic one_path(input int port);
    int          position [PATH_HEAP];
    int          flow_of [PATH_HEAP];
    int          below [HEAP_NODES + 1];
    logic        used [HEAP_NODES];
    int          expected [$];
    int          departures_of_flow [FLOWS];
    logic [31:0] value;
    logic [17:0] virtual_time;
    logic [17:0] tag;
    int          owed_most;
    int          wrong;
    int          lost;
    int          pairs;
    int          shared_node;
    int          shared;
    int          shared_leaf;
    int          spaced;
    longint      first_at;
    longint      last_at;
    longint      rate;

    // heap nodes in fill order, and the flow that each must receive
    heap.clear();
    for (int r = 0; r < HEAP_NODES; r++) begin
      used[r] = 1'b0;
    end
    for (int k = 0; k < PATH_HEAP; k++) begin
      position[k] = heap.insert(k);
      used[heap.preorder_rank(position[k])] = 1'b1;
    end
    below[0] = 0;
    for (int r = 0; r < HEAP_NODES; r++) begin
      below[r + 1] = below[r] + (used[r] ? 1 : 0);
    end
    for (int k = 0; k < PATH_HEAP; k++) begin
      flow_of[k] = PATH_SORTER + below[heap.preorder_rank(position[k])];
    end

    // the same admits in the model
    heap.clear();
    wrong = 0;
    for (int k = 0; k < PATH_HEAP; k++) begin
      if (heap.insert(flow_of[k]) != position[k]) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      huila_tm_tb.fail($sformatf("one path: %0d admits land away from their planned heap node in the model", wrong));
    end

    // The model replays the drain: replace k takes flow 16 + k to the
    // sorter and puts the returned entry of flow k into the heap.
    wrong = 0;
    for (int k = 0; k < PATH_HEAP; k++) begin
      if (heap.replace(FLOWS + k) != PATH_SORTER + k) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      huila_tm_tb.fail($sformatf("one path: %0d model replaces took a root out of order", wrong));
    end

    // Departures i - 1 and i of the stretch follow replaces i - 17 and
    // i - 16. The model counts the pairs that pass one level-5 node (the
    // interlock's test), read the same level-7 pair (a path shared into the
    // SRAM levels) and the same level-10 pair.
    pairs = 0;
    shared_node = 0;
    shared = 0;
    shared_leaf = 0;
    for (int i = STRETCH_FIRST + 1; i <= STRETCH_LAST; i++) begin
      pairs++;
      shared_node += heap.same_pair(i - 1 - PATH_SORTER, i - PATH_SORTER, 6) ? 1 : 0;
      shared += heap.same_pair(i - 1 - PATH_SORTER, i - PATH_SORTER, 7) ? 1 : 0;
      shared_leaf += heap.same_pair(i - 1 - PATH_SORTER, i - PATH_SORTER, 10) ? 1 : 0;
    end
    $display("one path: model %0d departure pairs, %0d through one level-5 node, %0d reading the same level-7 pair, %0d the same level-10 pair",
             pairs, shared_node, shared, shared_leaf);
    if (shared * 100 < pairs * SHARED_PERCENT) begin
      huila_tm_tb.fail($sformatf("one path: %0d of %0d replaces read the level-7 pair of the one before, so the run misses its case", shared, pairs));
    end

    // fill with departures held, so that V stands still
    huila_tm_tb.ready_mode[port] = 0;
    huila_tm_tb.return_latency[port] = 0;
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    virtual_time = value[17:0];
    huila_tm_tb.common.log_start(port);
    for (int f = 0; f < PATH_SORTER; f++) begin
      huila_tm_tb.source.send(f, PATH_LENGTH, 0, port, 0);
    end
    for (int k = 0; k < PATH_HEAP; k++) begin
      huila_tm_tb.source.send(flow_of[k], PATH_LENGTH, 0, port, 0);
    end
    for (int f = 0; f < FLOWS; f++) begin
      huila_tm_tb.source.send(f, PATH_LENGTH, 0, port, 0);
    end

    // an owed enqueue would reach the queue out of admit order
    owed_most = 0;
    while (huila_tm_tb.source.outstanding() > 0) begin
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.OCCUPANCY, value);
      owed_most = int'(value[26:16]) > owed_most ? int'(value[26:16]) : owed_most;
    end
    huila_tm_tb.common.wait_verdicts(1000);
    huila_tm_tb.common.cycles(40);
    if (owed_most > 0) begin
      huila_tm_tb.fail($sformatf("one path: %0d owed words during the fill, so the heap may not hold the planned order", owed_most));
    end

    // Expected order. Every tag lies within 2^16 after V, so the modular
    // order is that of the distance from V.
    for (int f = 0; f < FLOWS; f++) begin
      tag = virtual_time + 18'(PATH_INCREMENT);
      expected.push_back(int'(18'(tag - virtual_time)) * FLOWS + f);
      tag = tag + 18'(PATH_INCREMENT);
      expected.push_back(int'(18'(tag - virtual_time)) * FLOWS + f);
    end
    expected.sort();

    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(20000);

    // every entry once, in order
    for (int f = 0; f < FLOWS; f++) begin
      departures_of_flow[f] = 0;
    end
    wrong = 0;
    for (int i = 0; i < huila_tm_tb.common.log_size(port); i++) begin
      int flow;
      flow = huila_tm_tb.common.log_flow(port, i);
      departures_of_flow[flow]++;
      if (i < expected.size() && flow != expected[i] % FLOWS) begin
        if (wrong < 10) begin
          huila_tm_tb.fail($sformatf("one path: departure %0d is flow %0d, the order gives flow %0d", i, flow, expected[i] % FLOWS));
        end
        wrong++;
      end
    end
    lost = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (departures_of_flow[f] != 2) begin
        if (lost < 10) begin
          huila_tm_tb.fail($sformatf("one path: flow %0d departs %0d times, not twice", f, departures_of_flow[f]));
        end
        lost++;
      end
    end
    $display("one path: %0d departures of %0d entries, %0d out of order, %0d flows not departed twice",
             huila_tm_tb.common.log_size(port), expected.size(), wrong, lost);
    if (huila_tm_tb.common.log_size(port) != expected.size() || wrong > 0 || lost > 0) begin
      huila_tm_tb.fail("one path: departures differ from the order");
      return;
    end

    // The spacing is only printed and the rate is a figure, because the
    // specification's one departure every two cycles is judged at sign-off.
    // Departures trail the replaces by the entries left in the sorter, so
    // the stretch is timed as a whole.
    spaced = 0;
    for (int i = STRETCH_FIRST + 1; i <= STRETCH_LAST; i++) begin
      spaced += huila_tm_tb.common.log_at(port, i) - huila_tm_tb.common.log_at(port, i - 1) >= 4 ? 1 : 0;
    end
    first_at = huila_tm_tb.common.log_at(port, STRETCH_FIRST);
    last_at = huila_tm_tb.common.log_at(port, STRETCH_LAST);
    rate = longint'(pairs) * 1000 / (last_at - first_at);
    $display("one path: block %0d departure pairs in %0d cycles, %0d of them four cycles or more apart", pairs, last_at - first_at, spaced);
    huila_tm_tb.figure("one_path_departures_per_kcycle", rate);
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
    apart(0, 2);
    for (int p = 0; p < 4; p++) begin
      owed(p);
    end
    mixed();
    deep_inserts();
    held_inserts(0);
    one_path(PATH_PORT);
  endtask

endmodule
