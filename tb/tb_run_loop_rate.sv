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

  // one flow's own stream against its departures
  localparam int STREAM_FLOW = 17;
  localparam int STREAM_PORT = 1;
  localparam int STREAM_LENGTH = 8;
  localparam int STREAM_CYCLES = 2000;

  // every backlogged flow of port 0 in one bank
  localparam int BANK = 3;
  localparam int BANK_FLOWS = 24;
  localparam int BANK_PACKETS = 40;
  localparam int SETTLE_CYCLES = 300;
  localparam int MEASURE_CYCLES = 2000;

  int bank_flows [BANK_FLOWS];

  // two flows of port 2 (egress2) over their shaper rate, in turn with
  // zero-length arrivals that drop and admit nothing
  localparam int SHAPED_PORT = 2;
  localparam int SHAPED_PROFILE = 2;
  localparam int SHAPED_WEIGHT = 15;
  localparam int FILLER_FLOW = 1000;
  localparam int FILLER_PORT = 3;
  localparam int SHAPED_WARM_CYCLES = 300;
  localparam int SHAPED_CYCLES = 2000;
  int shaped_flows [2] = '{40, 41};

  // Port 0's flows of bank 3 at E = 1: eight with a held backlog, deep enough
  // that each stays backlogged at one departure a loop through the window,
  // and four over their shaper rate that are offered arrivals in turn at
  // every edge.
  localparam int TURN_PROFILE = 1;
  localparam int TURN_WEIGHT = 15;
  localparam int TURN_PACKETS = 128;
  int turn_held [8] = '{3, 10, 17, 24, 39, 46, 53, 60};
  int turn_flows [4] = '{66, 75, 80, 89};

  // one flow of port 1 over its shaper rate, its arrivals 5 and 6 edges apart
  localparam int GAPS_FLOW = 21;
  localparam int GAPS_PORT = 1;

  // Idle flows of port 0, a new one at every edge. The refresh hands a flow
  // over to the arrival path at most once in a visit of 28 cycles, which
  // leaves 0.964 of the slots, so 0.95 a cycle is the floor.
  localparam int NEW_CYCLES = 3000;
  localparam int NEW_FLOOR_PERCENT = 95;

  // Flow 17's stream of 2,048-byte packets, each with its whole length as a
  // deficit. The stream itself needs no hand-over of the refresh, and the
  // allowance covers one that is already waiting when it starts.
  localparam int LARGE_ARRIVALS = 120;
  localparam int LARGE_LENGTH = 2048;
  localparam int LARGE_ALLOWANCE = 4;

  // Arrivals spread over the banks, from a reset at E = 1 on every port.
  // Successive arrivals never share a metering bank (flow[2:0]), so the
  // refresh never waits four cycles for a port and hands no flow over to
  // the arrival path. Every edge must then take its arrival, and a settings
  // read costs exactly one slot.
  localparam int SPREAD_ROUNDS = 64;
  localparam int SPREAD_WARM_CYCLES = 200;
  localparam int SPREAD_CYCLES = 4000;
  localparam int FLOWS_SETTLE_CYCLES = 20;
  localparam int FLOWS_CYCLES = 3000;
  localparam int FLOWS_SHORT_CYCLES = 1000;
  localparam int SETTINGS_READS = 23;
  localparam int SETTINGS_FLOW = 700;
  localparam int SETTINGS_WEIGHT = 9;
  int spread_seeds [6] = '{1, 2, 3, 4, 5, 6};

  // Flow 17 backlogged by 60 green packets of 64 bytes, then dropped at
  // every edge, red on a profile with no refill and a committed burst of
  // the 60 packets' 960 units, or by WRED
  localparam int DROP_PROFILE = 1;
  localparam int DROP_BURST = 960;
  localparam int DROP_PACKETS = 60;
  localparam int DROP_CYCLES = 800;

  // Port 0 stopped with 64 packets of every class, flow 600 + c in class c.
  // With MIN 1 and SLOPE 6 an average of 56 to 64 drops 5/8 to 3/4 of the
  // arrivals of a class.
  localparam int DEEP_FLOW_FIRST = 600;
  localparam int DEEP_PACKETS = 64;
  localparam int DEEP_MIN = 1;
  localparam int DEEP_SLOPE = 6;
  localparam int DEEP_CYCLES = 1000;

  // stream monitor, from the first arrival taken
  int     watch_cycles;
  logic   watching;
  logic   started;
  longint first_taken_at;
  int     taken;
  int     refused;

  initial begin
    watch_cycles = STREAM_CYCLES;
    watching = 1'b0;
    started = 1'b0;
    first_taken_at = -1;
    taken = 0;
    refused = 0;
  end

  always @(posedge huila_tm_tb.clk) begin
    if (watching && huila_tm_tb.arr_valid) begin
      if (huila_tm_tb.arr_ready && !started) begin
        started = 1'b1;
        first_taken_at = huila_tm_tb.cycle;
      end
      if (started && huila_tm_tb.cycle - first_taken_at < watch_cycles) begin
        if (huila_tm_tb.arr_ready) begin
          taken++;
        end else begin
          refused++;
        end
      end
    end
  end

  // arrivals over a window of edges, with the edges that refused one or
  // offered none
  typedef struct {
    longint at;
    logic   idle;
  } missed_t;

  longint  offered_first;
  longint  offered_last;
  missed_t missed [$];

  initial begin
    offered_first = -1;
    offered_last = -1;
  end

  always @(posedge huila_tm_tb.clk) begin
    if (offered_first >= 0 && huila_tm_tb.cycle >= offered_first && huila_tm_tb.cycle < offered_last &&
        !(huila_tm_tb.arr_valid && huila_tm_tb.arr_ready)) begin
      missed.push_back('{huila_tm_tb.cycle, !huila_tm_tb.arr_valid});
    end
  end

  function automatic void offer_window(input longint first, input longint last);
    missed.delete();
    offered_first = first;
    offered_last = last;
  endfunction

  function automatic int missed_in(input logic idle, input longint first, input longint last);
    int count;
    count = 0;
    foreach (missed[i]) begin
      count += missed[i].idle == idle && missed[i].at >= first && missed[i].at < last ? 1 : 0;
    end
    return count;
  endfunction

  function automatic longint first_refused_in(input longint first, input longint last);
    foreach (missed[i]) begin
      if (!missed[i].idle && missed[i].at >= first && missed[i].at < last) begin
        return missed[i].at;
      end
    end
    return -1;
  endfunction

  // Flow 17 (64 bytes, port 1) offered at every edge, with its departures
  // logged, over a window after a short settle
  task automatic offer_stream(input int window, input logic random_class, output longint first, output int backlog);
    huila_tm_tb.common.log_start(STREAM_PORT);
    for (int k = 0; k < FLOWS_SETTLE_CYCLES + window + 100; k++) begin
      huila_tm_tb.source.send(STREAM_FLOW, 64, random_class ? $urandom_range(15) : 0, STREAM_PORT, 0);
    end
    first = huila_tm_tb.cycle + FLOWS_SETTLE_CYCLES;
    offer_window(first, first + window);
    huila_tm_tb.common.cycles(FLOWS_SETTLE_CYCLES + window + 2);
    huila_tm_tb.source.discard();
    offered_first = -1;
    backlog = huila_tm_tb.buffer.backlog(STREAM_FLOW);
    huila_tm_tb.common.wait_verdicts(200);
  endtask

  // departures of the stream's port in a window
  function automatic int stream_departures(input longint first, input longint last);
    int count;
    count = 0;
    foreach (huila_tm_tb.egress1.log[i]) begin
      count += huila_tm_tb.egress1.log[i].at >= first && huila_tm_tb.egress1.log[i].at < last ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int bank_of(input int flow);
    return (flow & 7) ^ ((flow >> 3) & 7) ^ ((flow >> 6) & 7) ^ ((flow >> 9) & 1);
  endfunction

  // flow[8:6] = i >> 3, flow[5:3] = i mod 8, and flow[2:0] chosen to land in the bank
  function automatic void pick_bank_flows();
    for (int i = 0; i < BANK_FLOWS; i++) begin
      bank_flows[i] = ((i >> 3) << 6) | ((i % 8) << 3) | (BANK ^ (i % 8) ^ (i >> 3));
      if (bank_of(bank_flows[i]) != BANK) begin
        huila_tm_tb.fail($sformatf("flow %0d lies in bank %0d, not %0d", bank_flows[i], bank_of(bank_flows[i]), BANK));
      end
    end
  endfunction

  // Arrivals of one flow at every edge, while the flow departs and its
  // returns come back one cycle after each departure. Every one must be
  // taken at the edge that offers it.
  task automatic one_flow_stream();
    longint start;
    huila_tm_tb.return_latency[STREAM_PORT] = 0;
    huila_tm_tb.ready_mode[STREAM_PORT] = 0;
    watch_cycles = STREAM_CYCLES;
    taken = 0;
    refused = 0;
    started = 1'b0;
    watching = 1'b1;
    huila_tm_tb.common.log_start(STREAM_PORT);
    for (int i = 0; i < STREAM_CYCLES; i++) begin
      huila_tm_tb.source.send(STREAM_FLOW, STREAM_LENGTH, 0, STREAM_PORT, 0);
    end
    start = huila_tm_tb.cycle;
    while (!started || huila_tm_tb.cycle - first_taken_at < STREAM_CYCLES) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 4 * STREAM_CYCLES) begin
        huila_tm_tb.fail("one-flow stream: no arrival taken");
        break;
      end
    end
    watching = 1'b0;
    huila_tm_tb.figure("stream_arrivals_per_kcycle", longint'(taken) * 1000 / STREAM_CYCLES);
    if (taken != STREAM_CYCLES || refused != 0) begin
      huila_tm_tb.fail($sformatf("one-flow stream: flow %0d had %0d arrivals taken and arr_ready low in %0d cycles of %0d, expected one a cycle",
                                 STREAM_FLOW, taken, refused, STREAM_CYCLES));
    end
    // one flow alone departs once a loop of 19 cycles
    huila_tm_tb.common.wait_drained(20 * STREAM_CYCLES + 5000);
    $display("one-flow stream: flow %0d departed %0d times, the last in cycle %0d",
             STREAM_FLOW, huila_tm_tb.egress1.log.size(), huila_tm_tb.egress1.log.size() > 0 ? huila_tm_tb.egress1.log[$].at : -1);
    huila_tm_tb.egress1.record = 1'b0;
  endtask

  // Each flow of the bank gets a backlog with departures held. Then the
  // port departs at E = 1 while arrivals of 64 to 256 bytes come to random
  // flows of the bank, one every gap + 1 cycles, and the departures of the
  // port are counted over MEASURE_CYCLES after SETTLE_CYCLES.
  task automatic one_bank(input int gap, input int share_num, input int share_den, input string name);
    longint start;
    longint departed;
    longint counted;
    int     offered;
    int     busy;
    huila_tm_tb.return_latency[0] = 0;
    huila_tm_tb.ready_mode[0] = 0;
    huila_tm_tb.settings.hold_departures(1'b1);
    for (int k = 0; k < BANK_PACKETS; k++) begin
      for (int i = 0; i < BANK_FLOWS; i++) begin
        huila_tm_tb.source.send(bank_flows[i], $urandom_range(256, 64), 0, 0, 0);
      end
    end
    huila_tm_tb.common.wait_verdicts(BANK_FLOWS * BANK_PACKETS + 500);
    huila_tm_tb.common.cycles(40);

    offered = (SETTLE_CYCLES + MEASURE_CYCLES) / (gap + 1) + 100;
    huila_tm_tb.settings.hold_departures(1'b0);
    for (int i = 0; i < offered; i++) begin
      huila_tm_tb.source.send(bank_flows[$urandom_range(BANK_FLOWS - 1)], $urandom_range(256, 64), 0, 0, gap);
    end
    start = huila_tm_tb.cycle;
    huila_tm_tb.window_first = start + SETTLE_CYCLES;
    huila_tm_tb.window_last = start + SETTLE_CYCLES + MEASURE_CYCLES;
    huila_tm_tb.source.open_window(start + SETTLE_CYCLES, start + SETTLE_CYCLES + MEASURE_CYCLES);
    departed = huila_tm_tb.egress0.window_departures;
    huila_tm_tb.common.cycles(SETTLE_CYCLES + MEASURE_CYCLES + 2);
    counted = huila_tm_tb.egress0.window_departures - departed;
    busy = huila_tm_tb.buffer.busy_flows_on(0);

    $display("%0d flows of port 0 in bank %0d, one arrival in %0d cycles: %0d departures and %0d arrivals in %0d cycles, %0d flows still backlogged",
             BANK_FLOWS, BANK, gap + 1, counted, huila_tm_tb.source.window_accepted, MEASURE_CYCLES, busy);
    huila_tm_tb.figure(name, counted * 1000 / MEASURE_CYCLES);
    if (busy < BANK_FLOWS) begin
      huila_tm_tb.fail($sformatf("one bank: only %0d of %0d flows still backlogged, so the run misses its case", busy, BANK_FLOWS));
    end
    if (counted * share_den < longint'(MEASURE_CYCLES) * share_num) begin
      huila_tm_tb.fail($sformatf("one bank, one arrival in %0d cycles: port 0 departs %0d in %0d cycles (%0.3f a cycle), below the share of %0d/%0d",
                                 gap + 1, counted, MEASURE_CYCLES, real'(counted) / real'(MEASURE_CYCLES), share_num, share_den));
    end
    huila_tm_tb.window_first = -1;
    huila_tm_tb.window_last = -1;
    huila_tm_tb.common.wait_drained(40000);
  endtask

  // Every passed packet of the two flows carries its whole length as a
  // shaper deficit, and each flow's packets come spacing cycles apart. An
  // arrival is offered at every edge and must be taken there, while the
  // port departs both flows at E = 1.
  task automatic shaped_spacing(input int spacing, input string name);
    longint start;
    longint shaped_first;
    longint shaped_last;
    int     shaped_taken;
    int     shaped_refused;
    int     shaped_idle;
    longint shaped_first_refused;
    longint previous;
    longint longest;
    int     flow_departures [2];
    longint drops;
    longint zero_drops;
    int     offered;
    int     flow;
    huila_tm_tb.return_latency[SHAPED_PORT] = 0;
    huila_tm_tb.ready_mode[SHAPED_PORT] = 0;
    huila_tm_tb.settings.shaper(SHAPED_PROFILE, 0, 0, 0);
    foreach (shaped_flows[k]) begin
      huila_tm_tb.settings.flow(shaped_flows[k], 0, SHAPED_PROFILE, SHAPED_WEIGHT);
    end
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.common.log_start(SHAPED_PORT);
    drops = huila_tm_tb.model.drops;
    zero_drops = huila_tm_tb.model.zero_length_drops;

    offered = SHAPED_WARM_CYCLES + SHAPED_CYCLES + 100;
    for (int i = 0; i < offered; i++) begin
      if (i % spacing < 2) begin
        flow = shaped_flows[i % spacing];
        huila_tm_tb.source.send(flow, 64 + (i * 67) % 193, 0, SHAPED_PORT, 0);
      end else begin
        huila_tm_tb.source.send(FILLER_FLOW, 0, 0, FILLER_PORT, 0);
      end
    end
    start = huila_tm_tb.cycle;
    shaped_first = start + SHAPED_WARM_CYCLES;
    shaped_last = start + SHAPED_WARM_CYCLES + SHAPED_CYCLES;
    offer_window(shaped_first, shaped_last);
    huila_tm_tb.common.cycles(SHAPED_WARM_CYCLES + SHAPED_CYCLES + 2);
    huila_tm_tb.source.discard();
    offered_first = -1;
    shaped_refused = missed_in(1'b0, shaped_first, shaped_last);
    shaped_idle = missed_in(1'b1, shaped_first, shaped_last);
    shaped_taken = SHAPED_CYCLES - shaped_refused - shaped_idle;
    shaped_first_refused = first_refused_in(shaped_first, shaped_last);

    // each flow's departures in the window, and the longest wait of the port
    flow_departures = '{0, 0};
    previous = start;
    longest = 0;
    foreach (huila_tm_tb.egress2.log[i]) begin
      if (huila_tm_tb.egress2.log[i].at >= shaped_first && huila_tm_tb.egress2.log[i].at < shaped_last) begin
        foreach (shaped_flows[k]) begin
          flow_departures[k] += huila_tm_tb.egress2.log[i].flow == shaped_flows[k] ? 1 : 0;
        end
      end
      if (huila_tm_tb.egress2.log[i].at < shaped_last && huila_tm_tb.egress2.log[i].at - previous > longest) begin
        longest = huila_tm_tb.egress2.log[i].at - previous;
      end
      previous = huila_tm_tb.egress2.log[i].at;
    end
    if (previous < shaped_last && shaped_last - previous > longest) begin
      longest = shaped_last - previous;
    end
    huila_tm_tb.egress2.record = 1'b0;

    $display("shaped flows %0d and %0d on port %0d, spacing %0d: %0d arrivals taken, arr_ready low at %0d and no arrival at %0d edges of %0d; %0d and %0d departures, the port idle for up to %0d cycles; deficits %0d and %0d bytes",
             shaped_flows[0], shaped_flows[1], SHAPED_PORT, spacing, shaped_taken, shaped_refused, shaped_idle, SHAPED_CYCLES,
             flow_departures[0], flow_departures[1], longest,
             huila_tm_tb.model.last_deficit[shaped_flows[0]], huila_tm_tb.model.last_deficit[shaped_flows[1]]);
    huila_tm_tb.figure(name, longint'(shaped_taken) * 1000 / SHAPED_CYCLES);
    if (shaped_idle != 0) begin
      huila_tm_tb.fail($sformatf("shaped spacing %0d: no arrival offered at %0d edges of the window", spacing, shaped_idle));
    end
    if (huila_tm_tb.model.last_deficit[shaped_flows[0]] == 0 || huila_tm_tb.model.last_deficit[shaped_flows[1]] == 0) begin
      huila_tm_tb.fail($sformatf("shaped spacing %0d: a shaped flow's last packet had no deficit", spacing));
    end
    if (huila_tm_tb.model.drops - drops != huila_tm_tb.model.zero_length_drops - zero_drops) begin
      huila_tm_tb.fail($sformatf("shaped spacing %0d: %0d shaped packets dropped", spacing,
                                 (huila_tm_tb.model.drops - drops) - (huila_tm_tb.model.zero_length_drops - zero_drops)));
    end
    foreach (shaped_flows[k]) begin
      if (flow_departures[k] == 0) begin
        huila_tm_tb.fail($sformatf("shaped spacing %0d: backlogged flow %0d did not depart in the window, port %0d idle for %0d cycles",
                                   spacing, shaped_flows[k], SHAPED_PORT, longest));
      end
    end
    if (shaped_taken != SHAPED_CYCLES || shaped_refused != 0) begin
      huila_tm_tb.fail($sformatf("shaped spacing %0d: %0d arrivals taken and arr_ready low in %0d cycles of %0d from cycle %0d, the first refusal in cycle %0d, expected one a cycle",
                                 spacing, shaped_taken, shaped_refused, SHAPED_CYCLES, start + SHAPED_WARM_CYCLES, shaped_first_refused));
    end
    huila_tm_tb.common.wait_drained(40000);
  endtask

  // The held flows get a backlog with departures held, and the four others
  // use a shaper profile with neither refill nor burst, so every packet they
  // pass writes its deficit into the word. After the release every edge
  // offers an arrival to the four in turn, and the port must depart at least
  // a third of a packet a cycle over the window.
  task automatic shaped_turns();
    longint start;
    longint departed;
    longint counted;
    int     errors;
    int     busy;
    errors = huila_tm_tb.errors;
    foreach (turn_held[i]) begin
      if (bank_of(turn_held[i]) != BANK) begin
        huila_tm_tb.fail($sformatf("flow %0d lies in bank %0d, not %0d", turn_held[i], bank_of(turn_held[i]), BANK));
      end
    end
    foreach (turn_flows[i]) begin
      if (bank_of(turn_flows[i]) != BANK) begin
        huila_tm_tb.fail($sformatf("flow %0d lies in bank %0d, not %0d", turn_flows[i], bank_of(turn_flows[i]), BANK));
      end
    end
    huila_tm_tb.return_latency[0] = 0;
    huila_tm_tb.ready_mode[0] = 0;
    huila_tm_tb.settings.shaper(TURN_PROFILE, 0, 0, 0);
    foreach (turn_flows[i]) begin
      huila_tm_tb.settings.flow(turn_flows[i], 0, TURN_PROFILE, TURN_WEIGHT);
    end
    huila_tm_tb.settings.hold_departures(1'b1);
    for (int k = 0; k < TURN_PACKETS; k++) begin
      foreach (turn_held[i]) begin
        huila_tm_tb.source.send(turn_held[i], 64, 0, 0, 0);
      end
    end
    huila_tm_tb.common.wait_verdicts(8 * TURN_PACKETS + 500);
    huila_tm_tb.common.cycles(40);

    huila_tm_tb.settings.hold_departures(1'b0);
    for (int i = 0; i < SETTLE_CYCLES + MEASURE_CYCLES + 100; i++) begin
      huila_tm_tb.source.send(turn_flows[i % 4], 64, 0, 0, 0);
    end
    start = huila_tm_tb.cycle;
    huila_tm_tb.window_first = start + SETTLE_CYCLES;
    huila_tm_tb.window_last = start + SETTLE_CYCLES + MEASURE_CYCLES;
    huila_tm_tb.source.open_window(start + SETTLE_CYCLES, start + SETTLE_CYCLES + MEASURE_CYCLES);
    departed = huila_tm_tb.egress0.window_departures;
    huila_tm_tb.common.cycles(SETTLE_CYCLES + MEASURE_CYCLES + 2);
    huila_tm_tb.source.discard();
    counted = huila_tm_tb.egress0.window_departures - departed;
    busy = 0;
    foreach (turn_held[i]) begin
      busy += huila_tm_tb.buffer.backlog(turn_held[i]) > 0 ? 1 : 0;
    end

    $display("flows %0d to %0d in turn over their shaper rate, %0d held flows of bank %0d on port 0: %0d departures and %0d arrivals in %0d cycles, %0d held flows still backlogged",
             turn_flows[0], turn_flows[3], 8, BANK, counted, huila_tm_tb.source.window_accepted, MEASURE_CYCLES, busy);
    huila_tm_tb.figure("turns_departures_per_kcycle", counted * 1000 / MEASURE_CYCLES);
    if (busy < 8) begin
      huila_tm_tb.fail($sformatf("shaped turns: only %0d of 8 held flows still backlogged, so the run misses its case", busy));
    end
    if (counted * 3 < longint'(MEASURE_CYCLES)) begin
      huila_tm_tb.fail($sformatf("shaped turns: port 0 departs %0d in %0d cycles (%0.3f a cycle) with every backlogged flow in bank %0d, below a third",
                                 counted, MEASURE_CYCLES, real'(counted) / real'(MEASURE_CYCLES), BANK));
    end
    huila_tm_tb.window_first = -1;
    huila_tm_tb.window_last = -1;

    // a port that no longer departs would only add drain failures, and the
    // next case starts from a reset
    if (huila_tm_tb.errors == errors) begin
      huila_tm_tb.common.wait_drained(40000);
    end
  endtask

  // One flow over its shaper rate, whose every passed packet writes its
  // deficit, with arrivals 5 and 6 edges apart in turn. The flow stays
  // backlogged, so it must depart at the loop's rate within the bench's
  // tolerance over the window.
  task automatic shaped_gaps(input int first_gap, input int second_gap, input int egress_cycles);
    longint start;
    int     counted;
    int     errors;
    int     backlog;
    errors = huila_tm_tb.errors;
    huila_tm_tb.return_latency[GAPS_PORT] = egress_cycles - 1;
    huila_tm_tb.ready_mode[GAPS_PORT] = 0;
    huila_tm_tb.settings.shaper(TURN_PROFILE, 0, 0, 0);
    huila_tm_tb.settings.flow(GAPS_FLOW, 0, TURN_PROFILE, TURN_WEIGHT);
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.common.log_start(GAPS_PORT);
    for (int i = 0; i < 2 * (SETTLE_CYCLES + MEASURE_CYCLES) / (first_gap + second_gap) + 4; i++) begin
      huila_tm_tb.source.send(GAPS_FLOW, 64, 0, GAPS_PORT, (i % 2 == 0 ? first_gap : second_gap) - 1);
    end
    start = huila_tm_tb.cycle;
    huila_tm_tb.common.cycles(SETTLE_CYCLES + MEASURE_CYCLES + 2);
    huila_tm_tb.source.discard();
    backlog = huila_tm_tb.buffer.backlog(GAPS_FLOW);

    counted = 0;
    foreach (huila_tm_tb.egress1.log[i]) begin
      if (huila_tm_tb.egress1.log[i].at >= start + SETTLE_CYCLES && huila_tm_tb.egress1.log[i].at < start + SETTLE_CYCLES + MEASURE_CYCLES) begin
        counted++;
      end
    end
    huila_tm_tb.egress1.record = 1'b0;
    $display("flow %0d over its shaper rate, arrivals %0d and %0d edges apart, E = %0d: %0d departures in %0d cycles, %0d expected, %0d packets backlogged at the end",
             GAPS_FLOW, first_gap, second_gap, egress_cycles, counted, MEASURE_CYCLES, MEASURE_CYCLES / (LOOP_BASE + egress_cycles), backlog);
    huila_tm_tb.figure($sformatf("gaps_e%0d_departures_per_kcycle", egress_cycles), longint'(counted) * 1000 / MEASURE_CYCLES);
    if (backlog == 0) begin
      huila_tm_tb.fail($sformatf("shaped gaps: flow %0d ran dry, so the run misses its case", GAPS_FLOW));
    end
    if (counted * (LOOP_BASE + egress_cycles) * 100 < MEASURE_CYCLES * (100 - TOLERANCE_PERCENT)) begin
      huila_tm_tb.fail($sformatf("shaped gaps, arrivals %0d and %0d edges apart, E = %0d: backlogged flow %0d departs %0d times in %0d cycles, the loop gives %0d",
                                 first_gap, second_gap, egress_cycles, GAPS_FLOW, counted, MEASURE_CYCLES, MEASURE_CYCLES / (LOOP_BASE + egress_cycles)));
    end
    if (huila_tm_tb.errors == errors) begin
      huila_tm_tb.common.wait_drained(2 * (LOOP_BASE + egress_cycles) * backlog + 2000);
    end
  endtask

  // An arrival for port 0 at every edge, each to the next flow in number
  // order, which lies in the next bank, at E = 1. No bank is congested, so
  // the stream must be taken at one a cycle but for the refresh's slots.
  task automatic new_flows();
    longint start;
    int     errors;
    errors = huila_tm_tb.errors;
    huila_tm_tb.return_latency[0] = 0;
    huila_tm_tb.ready_mode[0] = 0;
    watch_cycles = NEW_CYCLES;
    taken = 0;
    refused = 0;
    started = 1'b0;
    watching = 1'b1;
    for (int i = 0; i < NEW_CYCLES + 100; i++) begin
      huila_tm_tb.source.send(i % 1024, 64, 0, 0, 0);
    end
    start = huila_tm_tb.cycle;
    while (!started || huila_tm_tb.cycle - first_taken_at < NEW_CYCLES) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 4 * NEW_CYCLES) begin
        huila_tm_tb.fail("new flows: no arrival taken");
        break;
      end
    end
    watching = 1'b0;
    huila_tm_tb.source.discard();
    $display("new flows on port 0: %0d arrivals taken and arr_ready low in %0d cycles of %0d", taken, refused, NEW_CYCLES);
    huila_tm_tb.figure("new_arrivals_per_kcycle", longint'(taken) * 1000 / NEW_CYCLES);
    if (taken * 100 < NEW_CYCLES * NEW_FLOOR_PERCENT) begin
      huila_tm_tb.fail($sformatf("new flows: %0d arrivals taken and arr_ready low in %0d cycles of %0d, below %0d%% with no bank congested",
                                 taken, refused, NEW_CYCLES, NEW_FLOOR_PERCENT));
    end
    if (huila_tm_tb.errors == errors) begin
      huila_tm_tb.common.wait_drained(40000);
    end
  endtask

  // Flow 17's stream of large packets, each passed with its whole length as
  // a deficit, offered at every edge while the flow departs at E = 1.
  task automatic large_deficit_stream();
    longint start;
    longint accepted;
    longint drops;
    longint length;
    huila_tm_tb.return_latency[STREAM_PORT] = 0;
    huila_tm_tb.ready_mode[STREAM_PORT] = 0;
    huila_tm_tb.settings.shaper(TURN_PROFILE, 0, 0, 0);
    huila_tm_tb.settings.flow(STREAM_FLOW, 0, TURN_PROFILE, TURN_WEIGHT);
    huila_tm_tb.common.cycles(40);
    drops = huila_tm_tb.model.drops;
    accepted = huila_tm_tb.source.accepted;
    watch_cycles = 1 << 30;
    taken = 0;
    refused = 0;
    started = 1'b0;
    watching = 1'b1;
    for (int i = 0; i < LARGE_ARRIVALS; i++) begin
      huila_tm_tb.source.send(STREAM_FLOW, LARGE_LENGTH, 0, STREAM_PORT, 0);
    end
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.source.accepted - accepted < LARGE_ARRIVALS) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 40 * LARGE_ARRIVALS) begin
        huila_tm_tb.fail($sformatf("large deficits: %0d of %0d arrivals taken in %0d cycles", huila_tm_tb.source.accepted - accepted, LARGE_ARRIVALS, 40 * LARGE_ARRIVALS));
        break;
      end
    end
    watching = 1'b0;
    length = huila_tm_tb.source.last_accepted_at - first_taken_at + 1;
    huila_tm_tb.common.wait_verdicts(200);

    $display("large deficits: flow %0d's %0d arrivals of %0d bytes taken in %0d cycles, arr_ready low in %0d, last deficit %0d bytes",
             STREAM_FLOW, LARGE_ARRIVALS, LARGE_LENGTH, length, refused, huila_tm_tb.model.last_deficit[STREAM_FLOW]);
    huila_tm_tb.figure("large_stream_cycles", length);
    if (huila_tm_tb.model.drops != drops || huila_tm_tb.model.last_deficit[STREAM_FLOW] != LARGE_LENGTH) begin
      huila_tm_tb.fail($sformatf("large deficits: %0d packets dropped and the last deficit is %0d bytes, so the run misses its case",
                                 huila_tm_tb.model.drops - drops, huila_tm_tb.model.last_deficit[STREAM_FLOW]));
    end
    if (length > LARGE_ARRIVALS + LARGE_ALLOWANCE) begin
      huila_tm_tb.fail($sformatf("large deficits: flow %0d's stream of %0d arrivals took %0d cycles, with arr_ready low in %0d, expected at most %0d",
                                 STREAM_FLOW, LARGE_ARRIVALS, length, refused, LARGE_ARRIVALS + LARGE_ALLOWANCE));
    end
    huila_tm_tb.common.wait_drained(40 * LARGE_ARRIVALS + 5000);
  endtask

  // every port ready, each return offered one cycle after its departure
  function automatic void prompt_egress();
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.return_latency[p] = 0;
      huila_tm_tb.ready_mode[p] = 0;
    end
  endfunction

  // Every edge of the window offers an arrival, and at most allowed of them
  // are refused, the slots of the window's settings reads.
  function automatic void judge_offered(input string what, input longint first, input int count, input int allowed, input string name);
    int refused;
    int idle;
    int taken;
    refused = missed_in(1'b0, first, first + count);
    idle = missed_in(1'b1, first, first + count);
    taken = count - refused - idle;
    $display("%s: %0d arrivals taken in %0d cycles from cycle %0d, arr_ready low in %0d (the first in cycle %0d), %0d refusals allowed",
             what, taken, count, first, refused, first_refused_in(first, first + count), allowed);
    huila_tm_tb.figure(name, longint'(taken) * 1000 / count);
    if (idle != 0) begin
      huila_tm_tb.fail($sformatf("%s: no arrival offered at %0d edges of the window, so the run misses its case", what, idle));
    end
    if (refused > allowed) begin
      huila_tm_tb.fail($sformatf("%s: %0d arrivals taken and arr_ready low in %0d cycles of %0d from cycle %0d, expected one a cycle with at most %0d refusals",
                                 what, taken, refused, count, first, allowed));
    end
  endfunction

  // a random flow below count outside the previous flow's metering bank
  function automatic int spread_flow(input int count, input int previous);
    int flow;
    do begin
      flow = $urandom_range(count - 1);
    end while (previous >= 0 && flow % 8 == previous % 8);
    return flow;
  endfunction

  // Flows 16p + i of port p in class p, 64 packets each of 64 to 512 bytes
  // with departures held. After the release every edge offers an arrival to
  // a random port p and flow 16p + random(16) while all four ports drain.
  task automatic spread_ports(input int seed);
    longint start;
    longint first;
    longint drops;
    longint counted [4];
    int     previous;
    int     port;
    int     flow;
    int     errors;
    errors = huila_tm_tb.errors;
    void'($urandom(seed));
    prompt_egress();
    drops = huila_tm_tb.model.drops;
    huila_tm_tb.settings.hold_departures(1'b1);
    for (int k = 0; k < SPREAD_ROUNDS; k++) begin
      for (int i = 0; i < 16; i++) begin
        for (int p = 0; p < 4; p++) begin
          huila_tm_tb.source.send(16 * p + i, $urandom_range(512, 64), p, p, 0);
        end
      end
    end
    huila_tm_tb.common.wait_verdicts(64 * SPREAD_ROUNDS + 1000);
    huila_tm_tb.settings.hold_departures(1'b0);

    previous = -1;
    for (int k = 0; k < SPREAD_WARM_CYCLES + SPREAD_CYCLES + 100; k++) begin
      do begin
        port = $urandom_range(3);
        flow = 16 * port + $urandom_range(15);
      end while (previous >= 0 && flow % 8 == previous % 8);
      huila_tm_tb.source.send(flow, $urandom_range(512, 64), port, port, 0);
      previous = flow;
    end
    start = huila_tm_tb.cycle;
    first = start + SPREAD_WARM_CYCLES;
    offer_window(first, first + SPREAD_CYCLES);
    huila_tm_tb.window_first = first;
    huila_tm_tb.window_last = first + SPREAD_CYCLES;
    for (int p = 0; p < 4; p++) begin
      counted[p] = huila_tm_tb.common.window_departures(p);
    end
    huila_tm_tb.common.cycles(SPREAD_WARM_CYCLES + SPREAD_CYCLES + 2);
    huila_tm_tb.source.discard();
    offered_first = -1;
    for (int p = 0; p < 4; p++) begin
      counted[p] = huila_tm_tb.common.window_departures(p) - counted[p];
    end
    huila_tm_tb.window_first = -1;
    huila_tm_tb.window_last = -1;

    $display("spread ports, seed %0d: departures by port %0d %0d %0d %0d in %0d cycles, %0d packets still held",
             seed, counted[0], counted[1], counted[2], counted[3], SPREAD_CYCLES, huila_tm_tb.buffer.held());
    judge_offered($sformatf("spread ports, seed %0d", seed), first, SPREAD_CYCLES, 0, $sformatf("spread_seed%0d_arrivals_per_kcycle", seed));
    huila_tm_tb.common.wait_verdicts(200);
    if (huila_tm_tb.model.drops != drops) begin
      huila_tm_tb.fail($sformatf("spread ports, seed %0d: %0d packets dropped, so the run misses its case", seed, huila_tm_tb.model.drops - drops));
    end
    if (huila_tm_tb.errors == errors) begin
      huila_tm_tb.common.wait_drained(40000);
    end
  endtask

  // Random flows below count at every edge, port = flow mod 4, a random
  // class, at E = 1. With reads a second window of the same length follows,
  // in which FLOW_SETTINGS of another flow is read SETTINGS_READS times.
  task automatic spread_flows(input int count, input int shortest, input int longest, input int window, input logic reads);
    longint start;
    longint first;
    longint drops;
    longint due;
    int     windows;
    int     previous;
    int     flow;
    int     errors;
    errors = huila_tm_tb.errors;
    prompt_egress();
    if (reads) begin
      huila_tm_tb.settings.flow(SETTINGS_FLOW, 0, 0, SETTINGS_WEIGHT);
    end
    drops = huila_tm_tb.model.drops;
    windows = reads ? 2 : 1;
    previous = -1;
    for (int k = 0; k < FLOWS_SETTLE_CYCLES + windows * window + 100; k++) begin
      flow = spread_flow(count, previous);
      huila_tm_tb.source.send(flow, $urandom_range(longest, shortest), $urandom_range(15), flow % 4, 0);
      previous = flow;
    end
    start = huila_tm_tb.cycle;
    first = start + FLOWS_SETTLE_CYCLES;
    offer_window(first, first + windows * window);
    if (reads) begin
      for (int r = 0; r < SETTINGS_READS; r++) begin
        due = first + window + 40 + longint'(r) * (window - 200) / SETTINGS_READS;
        while (huila_tm_tb.cycle < due) begin
          @(posedge huila_tm_tb.clk);
        end
        huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_SETTINGS, huila_tm_tb.settings.settings_word(0, 0, SETTINGS_WEIGHT), 32'hffff_ffff);
      end
      if (huila_tm_tb.apb.completed_cycle >= first + 2 * window) begin
        huila_tm_tb.fail($sformatf("spread flows: the last settings read ended in cycle %0d, after the window", huila_tm_tb.apb.completed_cycle));
      end
    end
    while (huila_tm_tb.cycle < first + windows * window + 2) begin
      @(posedge huila_tm_tb.clk);
    end
    huila_tm_tb.source.discard();
    offered_first = -1;

    judge_offered($sformatf("%0d flows spread at random, %0d to %0d bytes", count, shortest, longest), first, window, 0,
                  $sformatf("spread%0d_arrivals_per_kcycle", count));
    if (reads) begin
      judge_offered($sformatf("%0d flows spread at random with %0d settings reads", count, SETTINGS_READS), first + window, window, SETTINGS_READS,
                    $sformatf("spread%0d_reads_arrivals_per_kcycle", count));
    end
    huila_tm_tb.common.wait_verdicts(200);
    if (huila_tm_tb.model.drops != drops) begin
      huila_tm_tb.fail($sformatf("spread flows: %0d packets dropped, so the run misses its case", huila_tm_tb.model.drops - drops));
    end
    if (huila_tm_tb.errors == errors) begin
      huila_tm_tb.common.wait_drained(40000);
    end
  endtask

  // Flow 17 of port 1 (weight 15) gets 60 green packets with departures
  // held. After the release at E = 1 it is offered an arrival at every edge,
  // each of them dropped, red or by WRED, and it must depart at its loop's
  // rate within the bench's tolerance while every arrival is taken.
  task automatic dropped_stream(input logic by_wred);
    string  what;
    longint first;
    longint drops;
    longint accepted;
    int     counted;
    int     backlog;
    what = by_wred ? "dropped by WRED" : "dropped red";
    prompt_egress();
    if (by_wred) begin
      huila_tm_tb.settings.flow(STREAM_FLOW, 0, 0, TURN_WEIGHT);
    end else begin
      huila_tm_tb.settings.policer(DROP_PROFILE, 0, 0, DROP_BURST, 0);
      huila_tm_tb.settings.flow(STREAM_FLOW, DROP_PROFILE, 0, TURN_WEIGHT);
    end
    drops = huila_tm_tb.model.drops;
    huila_tm_tb.settings.hold_departures(1'b1);
    for (int k = 0; k < DROP_PACKETS; k++) begin
      huila_tm_tb.source.send(STREAM_FLOW, 64, 0, STREAM_PORT, 0);
    end
    huila_tm_tb.common.wait_verdicts(DROP_PACKETS + 500);
    huila_tm_tb.common.cycles(40);
    if (huila_tm_tb.model.drops != drops) begin
      huila_tm_tb.fail($sformatf("%s: %0d of the first %0d packets dropped, so the run misses its case", what, huila_tm_tb.model.drops - drops, DROP_PACKETS));
    end

    // class 0 holds the 60 packets, and a floor of 0 with the largest slope
    // drops every arrival while its average is above 0
    if (by_wred) begin
      huila_tm_tb.settings.wred(0, 0, 0, 15, 15, 0);
    end
    drops = huila_tm_tb.model.drops;
    accepted = huila_tm_tb.source.accepted;
    huila_tm_tb.settings.hold_departures(1'b0);
    offer_stream(DROP_CYCLES, 1'b0, first, backlog);
    counted = stream_departures(first, first + DROP_CYCLES);
    huila_tm_tb.egress1.record = 1'b0;
    $display("flow %0d %s at every edge, E = 1: %0d departures in %0d cycles, %0d expected, %0d of %0d arrivals dropped, %0d packets backlogged at the end",
             STREAM_FLOW, what, counted, DROP_CYCLES, DROP_CYCLES / (LOOP_BASE + 1), huila_tm_tb.model.drops - drops,
             huila_tm_tb.source.accepted - accepted, backlog);
    judge_offered($sformatf("flow %0d %s", STREAM_FLOW, what), first, DROP_CYCLES, 0,
                  by_wred ? "dropped_wred_arrivals_per_kcycle" : "dropped_red_arrivals_per_kcycle");
    huila_tm_tb.figure(by_wred ? "dropped_wred_departures_per_kcycle" : "dropped_red_departures_per_kcycle", longint'(counted) * 1000 / DROP_CYCLES);
    if (huila_tm_tb.model.drops - drops != huila_tm_tb.source.accepted - accepted || backlog == 0) begin
      huila_tm_tb.fail($sformatf("%s: %0d of %0d arrivals passed and %0d packets backlogged at the end, so the run misses its case",
                                 what, (huila_tm_tb.source.accepted - accepted) - (huila_tm_tb.model.drops - drops),
                                 huila_tm_tb.source.accepted - accepted, backlog));
    end
    if (counted * (LOOP_BASE + 1) * 100 < DROP_CYCLES * (100 - TOLERANCE_PERCENT)) begin
      huila_tm_tb.fail($sformatf("%s: backlogged flow %0d departs %0d times in %0d cycles, the loop gives %0d",
                                 what, STREAM_FLOW, counted, DROP_CYCLES, DROP_CYCLES / (LOOP_BASE + 1)));
    end
    huila_tm_tb.common.wait_drained(2 * (LOOP_BASE + 1) * backlog + 2000);
  endtask

  // Every class deep on a stopped port 0, then flow 17 of port 1 offered an
  // arrival at every edge with a random class at E = 1. WRED drops most of
  // them, and the ones passed keep the flow backlogged.
  task automatic dropped_classes();
    longint first;
    longint drops;
    longint accepted;
    longint dropped;
    int     counted;
    int     backlog;
    int     errors;
    errors = huila_tm_tb.errors;
    huila_tm_tb.ready_mode[0] = 3;
    huila_tm_tb.return_latency[STREAM_PORT] = 0;
    huila_tm_tb.ready_mode[STREAM_PORT] = 0;
    for (int k = 0; k < DEEP_PACKETS; k++) begin
      for (int c = 0; c < 16; c++) begin
        huila_tm_tb.source.send(DEEP_FLOW_FIRST + c, 64, c, 0, 0);
      end
    end
    huila_tm_tb.common.wait_verdicts(16 * DEEP_PACKETS + 500);
    huila_tm_tb.common.cycles(40);
    for (int c = 0; c < 16; c++) begin
      huila_tm_tb.settings.wred(c, DEEP_MIN, DEEP_MIN, DEEP_SLOPE, DEEP_SLOPE, 0);
    end

    drops = huila_tm_tb.model.drops;
    accepted = huila_tm_tb.source.accepted;
    offer_stream(DEEP_CYCLES, 1'b1, first, backlog);
    dropped = huila_tm_tb.model.drops - drops;
    counted = stream_departures(first, first + DEEP_CYCLES);
    huila_tm_tb.egress1.record = 1'b0;
    $display("flow %0d at every edge, random classes, every class deep: %0d of %0d arrivals dropped, %0d departures in %0d cycles, %0d packets backlogged at the end",
             STREAM_FLOW, dropped, huila_tm_tb.source.accepted - accepted, counted, DEEP_CYCLES, backlog);
    judge_offered($sformatf("flow %0d with random classes, every class deep", STREAM_FLOW), first, DEEP_CYCLES, 0, "dropped_classes_arrivals_per_kcycle");
    if (2 * dropped < huila_tm_tb.source.accepted - accepted || backlog == 0) begin
      huila_tm_tb.fail($sformatf("random classes: %0d of %0d arrivals dropped and %0d packets backlogged at the end, so the run misses its case",
                                 dropped, huila_tm_tb.source.accepted - accepted, backlog));
    end
    if (huila_tm_tb.errors == errors) begin
      huila_tm_tb.ready_mode[0] = 0;
      huila_tm_tb.common.wait_drained(2 * (LOOP_BASE + 1) * backlog + 4000);
    end
  endtask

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

    // The admit valve must let one flow's own stream through at one a
    // cycle. A port whose backlogged flows all lie in one bank gets a third
    // of the bank's reads when arrivals come faster than the valve lets
    // through, and min(0.5, 0.75 / 2) at one arrival in four cycles. Each
    // case starts from a reset, because flow 17 also lies in bank 3.
    huila_tm_tb.common.power_up();
    one_flow_stream();
    pick_bank_flows();
    huila_tm_tb.common.power_up();
    one_bank(0, 1, 3, "bank_departures_per_kcycle");
    huila_tm_tb.common.power_up();
    one_bank(3, 3, 8, "bank_quarter_departures_per_kcycle");

    // shaped flows whose packets come three to five cycles apart
    for (int spacing = 3; spacing <= 5; spacing++) begin
      huila_tm_tb.common.power_up();
      shaped_spacing(spacing, $sformatf("shaped%0d_arrivals_per_kcycle", spacing));
    end

    // the congested bank at one arrival in two and in three cycles
    huila_tm_tb.common.power_up();
    one_bank(1, 1, 3, "bank_half_departures_per_kcycle");
    huila_tm_tb.common.power_up();
    one_bank(2, 1, 3, "bank_third_departures_per_kcycle");

    // closes of flows over their shaper rate, and the valve on streams that
    // congest no bank
    huila_tm_tb.common.power_up();
    shaped_turns();
    huila_tm_tb.common.power_up();
    shaped_gaps(5, 6, 1);
    huila_tm_tb.common.power_up();
    shaped_gaps(6, 5, 2);
    huila_tm_tb.common.power_up();
    new_flows();
    huila_tm_tb.common.power_up();
    large_deficit_stream();

    // the valve on arrivals spread over the banks, and on a backlogged flow
    // whose arrivals are all dropped
    foreach (spread_seeds[i]) begin
      huila_tm_tb.common.power_up();
      spread_ports(spread_seeds[i]);
    end
    huila_tm_tb.common.power_up();
    spread_flows(512, 64, 64, FLOWS_CYCLES, 1'b1);
    for (int count = 64; count <= 256; count += 64) begin
      huila_tm_tb.common.power_up();
      spread_flows(count, 64, 256, FLOWS_SHORT_CYCLES, 1'b0);
    end
    huila_tm_tb.common.power_up();
    dropped_stream(1'b0);
    huila_tm_tb.common.power_up();
    dropped_stream(1'b1);
    huila_tm_tb.common.power_up();
    dropped_classes();
  endtask

endmodule
