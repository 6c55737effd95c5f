module tb_run_rates;

  // equal increments, (64 * 200) >> 4 = 800
  localparam int EQUAL_LENGTH = 64;
  localparam int EQUAL_WEIGHT = 199;
  localparam int EQUAL_INCREMENT = 800;
  localparam int RANDOM_LOWEST = 50;
  localparam int RANDOM_HIGHEST = 5000;

  // ports table
  localparam int PORT_FLOWS = 16;
  localparam int PORT_WARMUP = 500;
  localparam int PORT_WINDOW = 1000;

  // queue table
  localparam int QUEUE_PORT = 0;
  localparam int QUEUE_WARMUP = 2000;
  localparam int QUEUE_WINDOW = 6000;

  // limits of the specification
  localparam int LOOP_BASE = 18;
  localparam int RING_ENTRIES = 9;
  localparam int RING_BASE = 12;
  localparam int CREDITS = 4;
  localparam int CREDIT_TURN = 6;
  localparam int SORTER_ENTRIES = 16;
  localparam int DEPARTURE_SLOTS = 8;
  localparam int ENQUEUE_SLOTS = 8;

  // The floor is a share of min(0.5, n / (18 + E), 9 / (12 + E)), the
  // port's rate before waits. Without arrivals it is loop_rate's tolerance.
  // Arrivals take bank slots from the look-ups and returns, so the share
  // falls to 70 %, which still leaves each port above the 0.25 a cycle that
  // arrivals at one a cycle bring it.
  localparam int FLOOR_PERCENT = 90;
  localparam int ARRIVAL_FLOOR_PERCENT = 70;

  // backlog sizing, checked in the window
  localparam real BACKLOG_MARGIN = 1.25;
  localparam int BACKLOG_SPARE = 4;
  localparam int RELEASE_SLACK = 100;

  // words read back after the build, spread over the flows
  localparam int WORD_CHECKS = 64;

  int     flows [$];
  int     port_of [int];
  int     length_of [int];
  int     weight_of [int];
  int     increment_of [int];
  int     packets_of [int];
  logic   watching;
  int     fewest_waiting;
  int     emptied_flow;
  longint emptied_at;

  initial begin
    watching = 1'b0;
  end

  // fewest packets waiting in any flow of the run, over the window
  always @(posedge huila_tm_tb.clk) begin
    if (watching && huila_tm_tb.cycle >= huila_tm_tb.window_first && huila_tm_tb.cycle < huila_tm_tb.window_last) begin
      foreach (flows[i]) begin
        int waiting;
        waiting = huila_tm_tb.buffer.backlog(flows[i]);
        if (waiting < fewest_waiting) begin
          fewest_waiting = waiting;
          if (waiting == 0 && emptied_flow < 0) begin
            emptied_flow = flows[i];
            emptied_at = huila_tm_tb.cycle;
          end
        end
      end
    end
  end

  function automatic int increment(input int length, input int weight);
    int value;
    value = (length * (weight + 1)) >> 4;
    return value > 65535 ? 65535 : value;
  endfunction

  // fixed draw of 50 to 5,000 for a flow
  function automatic int random_increment(input int flow);
    logic [31:0] x;
    x = 32'(flow) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return RANDOM_LOWEST + int'(x % 32'(RANDOM_HIGHEST - RANDOM_LOWEST + 1));
  endfunction

  // Shortest length that some weight turns into exactly this increment.
  // Short packets keep every flow under the shaper's 16 bytes a cycle at
  // its reset values, so no deficit enters a tag.
  function automatic void choose_length(input int target, output int length, output int weight);
    for (int candidate = (16 * target + 255) / 256; candidate < 65536; candidate++) begin
      int scale;
      scale = (16 * target + candidate - 1) / candidate;
      if (scale <= 256 && increment(candidate, scale - 1) == target) begin
        length = candidate;
        weight = scale - 1;
        return;
      end
    end
    huila_tm_tb.fail($sformatf("no length and weight give increment %0d", target));
    length = EQUAL_LENGTH;
    weight = EQUAL_WEIGHT;
  endfunction

  // SCFQ shares a port in proportion to 1 / inc, and the departure loop caps
  // each flow at one departure per 18 + E cycles. Each flow gets the
  // departures of that share at the look-up credits' 2/3 a cycle, with a
  // margin, and the window checks that none ran dry.
  function automatic void size_backlog(input int port_flows [$], input int egress_cycles, input int span);
    real cap;
    real low;
    real high;
    real scale;
    real total;
    cap = 1.0 / real'(LOOP_BASE + egress_cycles);
    low = 0.0;
    high = 1.0e6;
    repeat (60) begin
      scale = (low + high) / 2.0;
      total = 0.0;
      foreach (port_flows[i]) begin
        real share;
        share = scale / real'(increment_of[port_flows[i]]);
        total += share < cap ? share : cap;
      end
      if (total > real'(CREDITS) / real'(CREDIT_TURN)) begin
        high = scale;
      end else begin
        low = scale;
      end
    end
    foreach (port_flows[i]) begin
      real share;
      int  most;
      share = low / real'(increment_of[port_flows[i]]);
      share = share < cap ? share : cap;
      most = int'($ceil(real'(span) * cap)) + BACKLOG_SPARE;
      packets_of[port_flows[i]] = int'($ceil(real'(span) * share * BACKLOG_MARGIN)) + BACKLOG_SPARE;
      if (packets_of[port_flows[i]] > most) begin
        packets_of[port_flows[i]] = most;
      end
    end
  endfunction

  function automatic void add_flow(input int flow, input int port, input logic random);
    int length;
    int weight;
    if (random) begin
      choose_length(random_increment(flow), length, weight);
    end else begin
      length = EQUAL_LENGTH;
      weight = EQUAL_WEIGHT;
    end
    flows.push_back(flow);
    port_of[flow] = port;
    length_of[flow] = length;
    weight_of[flow] = weight;
    increment_of[flow] = increment(length, weight);
  endfunction

  // Every flow's packets spread evenly over the build, so each flow takes
  // its bytes at an even rate. Gaps stretch the build so that no flow passes
  // 12 of the shaper's 16 bytes a cycle, since a deficit would enter its tag.
  function automatic int send_backlog();
    longint order [$];
    longint packets;
    longint most_bytes;
    int     gap;
    packets = 0;
    most_bytes = 0;
    foreach (flows[i]) begin
      longint bytes;
      bytes = longint'(packets_of[flows[i]]) * longint'(length_of[flows[i]]);
      packets += longint'(packets_of[flows[i]]);
      if (bytes > most_bytes) begin
        most_bytes = bytes;
      end
    end
    gap = int'(((most_bytes + 11) / 12 + packets - 1) / packets) - 1;
    if (gap < 0) begin
      gap = 0;
    end
    foreach (flows[i]) begin
      int flow;
      flow = flows[i];
      for (int k = 0; k < packets_of[flow]; k++) begin
        longint due;
        due = (longint'(2 * k + 1) << 24) / longint'(2 * packets_of[flow]);
        order.push_back((due << 10) | longint'(flow));
      end
    end
    order.sort();
    foreach (order[i]) begin
      int flow;
      flow = int'(order[i] & 1023);
      huila_tm_tb.source.send(flow, length_of[flow], flow % 16, port_of[flow], gap);
    end
    return gap;
  endfunction

  // Held back, every flow was admitted from idle at the port's V, so its
  // word holds the tag V + inc with no deficit and no owed enqueue.
  task automatic check_words(input logic [17:0] virtual_time [4]);
    int checked;
    int wrong;
    int step;
    step = (flows.size() + WORD_CHECKS - 1) / WORD_CHECKS;
    checked = 0;
    wrong = 0;
    for (int i = 0; i < flows.size(); i += step) begin
      int          flow;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] word;
      logic [17:0] expected;
      flow = flows[i];
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flow));
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, low);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, high);
      word = {high, low};
      expected = virtual_time[port_of[flow]] + 18'(increment_of[flow]);
      checked++;
      if (word[7:0] != 8'(weight_of[flow]) || word[19:8] != 0 || word[21:20] != 1 || word[23:22] != 2'(port_of[flow]) ||
          word[43:28] != 16'(length_of[flow]) || word[61:44] != expected || word[62]) begin
        if (wrong < 5) begin
          huila_tm_tb.fail($sformatf("flow %0d word 0x%016h: weight %0d, deficit %0d, state %0d, port %0d, head %0d, tag %0d, owed %0b; expected weight %0d, head %0d, tag %0d on port %0d",
                                     flow, word, word[7:0], word[19:8], word[21:20], word[23:22], word[43:28], word[61:44], word[62],
                                     weight_of[flow], length_of[flow], expected, port_of[flow]));
        end
        wrong++;
      end
    end
    $display("starting words: %0d flows read, %0d differ from tag V + inc", checked, wrong);
  endtask

  function automatic longint ceiling_div(input longint a, input longint b);
    return (a + b - 1) / b;
  endfunction

  // Departures one port can make in a window, by the specification. A credit
  // is spent again at least six cycles after its dequeue, with at most the
  // departure FIFO and the look-ups outstanding counted ahead. A ring entry
  // carries one departure per 12 + E cycles, a flow one per 18 + E.
  function automatic longint most_departures(input int count, input int egress_cycles, input int window, output string limit);
    longint credit;
    longint ring;
    longint loop;
    longint most;
    credit = CREDITS * ceiling_div(window, CREDIT_TURN) + DEPARTURE_SLOTS + CREDITS;
    ring = RING_ENTRIES * ceiling_div(window, RING_BASE + egress_cycles);
    loop = count * ceiling_div(window, LOOP_BASE + egress_cycles);
    most = credit;
    limit = "look-up credits";
    if (ring < most) begin
      most = ring;
      limit = "in-flight ring";
    end
    if (loop < most) begin
      most = loop;
      limit = "departure loop";
    end
    return most;
  endfunction

  // build with departures held, check the words, then release
  task automatic build(input int ports, input int egress_cycles, input int span);
    logic [31:0] value;
    logic [17:0] virtual_time [4];
    longint      started;
    int          gap;
    int          total;

    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.ready_mode[p] = 0;
      huila_tm_tb.return_latency[p] = egress_cycles - 1;
    end
    started = huila_tm_tb.cycle;
    foreach (flows[i]) begin
      huila_tm_tb.settings.flow(flows[i], 0, 0, weight_of[flows[i]]);
    end
    $display("flow settings written in %0d cycles", huila_tm_tb.cycle - started);

    huila_tm_tb.settings.hold_departures(1'b1);
    for (int p = 0; p < ports; p++) begin
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * p), value);
      virtual_time[p] = value[17:0];
    end
    gap = send_backlog();
    total = huila_tm_tb.source.outstanding();
    huila_tm_tb.common.wait_verdicts((gap + 2) * total + 1000);
    huila_tm_tb.common.cycles(40);
    for (int p = 0; p < ports; p++) begin
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.VTIME + 16'(4 * p), 32'(virtual_time[p]), 32'h3ffff);
    end
    $display("backlog of %0d packets built with departures held, V of port 0 %0d", total, virtual_time[0]);
    check_words(virtual_time);
  endtask

  task automatic measure(input int warmup, input int window);
    longint released;
    huila_tm_tb.settings.hold_departures(1'b0);
    released = huila_tm_tb.cycle;
    huila_tm_tb.window_first = released + warmup;
    huila_tm_tb.window_last = released + warmup + window;
    huila_tm_tb.source.open_window(released + warmup, released + warmup + window);
    fewest_waiting = 1 << 30;
    emptied_flow = -1;
    watching = 1'b1;
    huila_tm_tb.common.cycles(warmup + window + 1);
    watching = 1'b0;
    $display("window of %0d cycles from cycle %0d, %0d after the release; fewest packets waiting in a flow %0d",
             window, huila_tm_tb.window_first, warmup, fewest_waiting);
    if (emptied_flow >= 0) begin
      huila_tm_tb.fail($sformatf("flow %0d ran out of packets at cycle %0d in the window, so the port was not backlogged", emptied_flow, emptied_at));
    end
  endtask

  function automatic void judge(input string what, input longint measured, input longint most, input string limit,
                                input int count, input int egress_cycles, input int window, input int floor_percent);
    longint least;
    real    before_waits;
    before_waits = huila_tm_tb.run_loop_rate.port_rate(count, egress_cycles);
    least = longint'($ceil(before_waits * real'(window) * real'(floor_percent) / 100.0));
    $display("%s: %0d departures in %0d cycles, at most %0d (%s), at least %0d (%0d%% of %0.3f a cycle)",
             what, measured, window, most, limit, least, floor_percent, before_waits);
    if (measured > most) begin
      huila_tm_tb.fail($sformatf("%s departs %0d times in %0d cycles, the %s allows %0d", what, measured, window, limit, most));
    end
    if (measured < least) begin
      huila_tm_tb.fail($sformatf("%s departs %0d times in %0d cycles, below the floor of %0d", what, measured, window, least));
    end
  endfunction

  // Four ports, each with 16 flows of consecutive numbers, and arrivals one
  // per gap cycles spread round the same 64 flows.
  task automatic ports_table(input int egress_cycles, input int gap, input int count);
    int     port_flows [$];
    int     span;
    int     stream;
    longint total;
    int     percent;
    longint most;
    string  limit;
    string  arrivals;
    span = PORT_WARMUP + PORT_WINDOW + RELEASE_SLACK;
    for (int p = 0; p < 4; p++) begin
      port_flows.delete();
      for (int k = 0; k < count; k++) begin
        add_flow(count * p + k, p, 1'b0);
        port_flows.push_back(count * p + k);
      end
      size_backlog(port_flows, egress_cycles, span);
    end
    arrivals = "none";
    if (gap == 1) begin
      arrivals = "one per cycle";
    end else if (gap > 1) begin
      arrivals = $sformatf("one per %0d cycles", gap);
    end
    $display("ports: E = %0d, arrivals %s, %0d flows a port, length %0d, weight %0d, increment %0d, %0d packets a flow held",
             egress_cycles, arrivals, count, EQUAL_LENGTH, EQUAL_WEIGHT, EQUAL_INCREMENT, packets_of[0]);
    build(4, egress_cycles, span);

    if (gap > 0) begin
      stream = span / gap;
      for (int i = 0; i < stream; i++) begin
        int flow;
        flow = count * (i % 4) + (i / 4) % count;
        huila_tm_tb.source.send(flow, length_of[flow], flow % 16, port_of[flow], i == 0 ? 0 : gap - 1);
      end
    end
    measure(PORT_WARMUP, PORT_WINDOW);

    total = 0;
    for (int p = 0; p < 4; p++) begin
      total += huila_tm_tb.common.window_departures(p);
    end
    $display("arrivals taken in the window %0d, departures by port %0d %0d %0d %0d", huila_tm_tb.source.window_accepted,
             huila_tm_tb.common.window_departures(0), huila_tm_tb.common.window_departures(1),
             huila_tm_tb.common.window_departures(2), huila_tm_tb.common.window_departures(3));
    percent = gap == 0 ? FLOOR_PERCENT : ARRIVAL_FLOOR_PERCENT;
    most = most_departures(count, egress_cycles, PORT_WINDOW, limit);
    for (int p = 0; p < 4; p++) begin
      judge($sformatf("port %0d", p), huila_tm_tb.common.window_departures(p), most, limit, count, egress_cycles, PORT_WINDOW, percent);
    end
    if (total <= huila_tm_tb.source.window_accepted) begin
      huila_tm_tb.fail($sformatf("four ports depart %0d times against %0d arrivals, so no backlog drains", total, huila_tm_tb.source.window_accepted));
    end
    huila_tm_tb.figure("port_departures_per_kcycle", total * 1000 / (4 * PORT_WINDOW));
  endtask

  // One port with n flows from 0, no arrivals after the build.
  task automatic queue_table(input int egress_cycles, input int count, input logic random);
    int     span;
    int     port_flows [$];
    longint measured;
    longint replaces;
    longint most;
    string  limit;
    string  kind;
    span = QUEUE_WARMUP + QUEUE_WINDOW + RELEASE_SLACK;
    for (int k = 0; k < count; k++) begin
      add_flow(k, QUEUE_PORT, random);
      port_flows.push_back(k);
    end
    size_backlog(port_flows, egress_cycles, span);
    kind = random ? "random" : "equal";
    $display("queue: E = %0d, %0d flows on port %0d, %s increments", egress_cycles, count, QUEUE_PORT, kind);
    if (random || count <= 40) begin
      foreach (flows[i]) begin
        $display("flow %0d: length %0d, weight %0d, increment %0d, %0d packets held", flows[i], length_of[flows[i]],
                 weight_of[flows[i]], increment_of[flows[i]], packets_of[flows[i]]);
      end
    end else begin
      $display("every flow: length %0d, weight %0d, increment %0d, %0d packets held", EQUAL_LENGTH, EQUAL_WEIGHT, EQUAL_INCREMENT, packets_of[0]);
    end
    build(QUEUE_PORT + 1, egress_cycles, span);
    measure(QUEUE_WARMUP, QUEUE_WINDOW);

    // With equal increments a returning flow is never earlier than the heap
    // root, so every sorter entry after the start comes from a replace or a
    // delete, one per two cycles. At most 21 flows are out of the queue
    // (look-up credits, ring entries, enqueue credits), so from 38 flows on
    // the heap never empties.
    measured = huila_tm_tb.common.window_departures(QUEUE_PORT);
    most = most_departures(count, egress_cycles, QUEUE_WINDOW, limit);
    if (!random && count >= SORTER_ENTRIES + CREDITS + RING_ENTRIES + ENQUEUE_SLOTS + 1) begin
      replaces = ceiling_div(QUEUE_WINDOW, 2) + SORTER_ENTRIES + DEPARTURE_SLOTS + CREDITS;
      if (replaces < most) begin
        most = replaces;
        limit = "heap, one replace per two cycles";
      end
    end
    judge($sformatf("port %0d", QUEUE_PORT), measured, most, limit, count, egress_cycles, QUEUE_WINDOW, FLOOR_PERCENT);
    huila_tm_tb.figure("queue_departures_per_kcycle", measured * 1000 / QUEUE_WINDOW);
  endtask

  task automatic run();
    string table_name;
    string kind;
    int    egress_cycles;
    int    gap;
    int    count;

    if (!$value$plusargs("rates_table=%s", table_name)) begin
      table_name = "ports";
    end
    if (!$value$plusargs("rates_e=%d", egress_cycles)) begin
      egress_cycles = 1;
    end
    if (!$value$plusargs("rates_gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("rates_increment=%s", kind)) begin
      kind = "equal";
    end
    if (!$value$plusargs("rates_flows=%d", count)) begin
      count = table_name == "ports" ? PORT_FLOWS : 40;
    end
    if (egress_cycles < 1 || gap < 0 || count < 1 || (kind != "equal" && kind != "random") ||
        (table_name == "ports" && count > 256) || (table_name == "queue" && count > 1024)) begin
      huila_tm_tb.fail($sformatf("rates: no cell for table %s, E %0d, gap %0d, %0d flows, %s increments", table_name, egress_cycles, gap, count, kind));
      return;
    end

    huila_tm_tb.common.power_up();
    case (table_name)
      "ports": ports_table(egress_cycles, gap, count);
      "queue": queue_table(egress_cycles, count, kind == "random");
      default: begin
        huila_tm_tb.fail($sformatf("rates: unknown table %s", table_name));
        return;
      end
    endcase

    huila_tm_tb.common.wait_drained(60000);
    if (huila_tm_tb.model.drops > 0) begin
      huila_tm_tb.fail($sformatf("%0d packets dropped, so the backlog is not the one planned", huila_tm_tb.model.drops));
    end
    $display("admitted %0d, departed %0d, dropped %0d", huila_tm_tb.buffer.admitted, huila_tm_tb.buffer.departed, huila_tm_tb.model.drops);
  endtask

endmodule
