module tb_verdict_model (
  input  logic       clk,
  input  logic       vrd_valid,
  input  logic [9:0] vrd_flow,
  input  logic       vrd_drop,
  input  logic [1:0] vrd_color
);

  localparam int FLOWS = 1024;
  localparam int CLASSES = 16;
  localparam int HISTORY = 256;

  // A cycle is settled this many edges after it, once every verdict that
  // changes its class depths has been seen.
  localparam int LAG = 3;

  // The rotation of the class averages is the low four bits of the stamp
  // counter. Until the counter's phase is known, as after a BIST run before
  // the calibration, the rotation is taken at any phase.
  localparam int PHASE_UNKNOWN = 8;

  // a class correction of the schedule side lands within this window
  localparam int CORRECTION_FIRST = 11;
  localparam int CORRECTION_CYCLES = 16;

  // cycles after the pin departure by which the look-up's decrement is in
  localparam int DECREMENT_LATE = 4;

  // A queue dequeues only with a departure FIFO slot for every look-up
  // outstanding, so at most eight packets of a port are looked up ahead of
  // their departure.
  localparam int AHEAD_PER_PORT = 8;

  localparam int VERDICT_CYCLE_ADMIT = 9;
  localparam int STAMP_CYCLE = 4;
  localparam logic [15:0] SEED = 16'hACE1;

  typedef struct {
    int     flow;
    int     length;
    int     class_id;
    int     port;
    longint accepted_at;
  } arrival_t;

  typedef struct {
    int     flow;
    logic   drop;
    int     color;
    longint seen_at;
  } observed_t;

  typedef struct {
    int     flow;
    longint accepted_at;
    longint seen_at;
    int     color;
    logic   drop;
  } trace_t;

  arrival_t     arrivals[$];
  observed_t    observed[$];
  trace_t       trace_log[$];

  // flow state
  int     committed [FLOWS];
  int     excess [FLOWS];
  int     shaper_tokens [FLOWS];
  longint refilled_at [FLOWS];
  int     policer_profile [FLOWS];
  int     shaper_profile [FLOWS];
  logic   unchecked [FLOWS];
  logic   traced [FLOWS];
  int     last_deficit [FLOWS];

  // stamp counter value in cycle y is y - counter_base
  longint counter_base;
  int     phase_slack;

  logic [15:0] lfsr;

  // class depth and average bounds
  int     low_count [CLASSES];
  int     high_count [CLASSES];
  int     delta_low [HISTORY][CLASSES];
  int     delta_high [HISTORY][CLASSES];
  int     early [HISTORY][CLASSES];
  int     depth_low [HISTORY][CLASSES];
  int     depth_high [HISTORY][CLASSES];
  int     average_low [CLASSES];
  int     average_high [CLASSES];
  int     history_average_low [HISTORY][CLASSES];
  int     history_average_high [HISTORY][CLASSES];
  longint settled;

  // statistics
  longint verdicts;
  longint drops;
  longint reds;
  longint yellows;
  int     latency_max;
  int     latency_min;
  longint verdicts_of_class [CLASSES];
  longint drops_of_class [CLASSES];
  longint open_of_class [CLASSES];
  longint certain_drops_of_class [CLASSES];
  longint zero_length_verdicts;
  longint zero_length_drops;

  initial begin
    restart(0, 1'b0);
    clear_statistics();
  end

  function automatic void clear_statistics();
    verdicts = 0;
    drops = 0;
    reds = 0;
    yellows = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    zero_length_verdicts = 0;
    zero_length_drops = 0;
    for (int c = 0; c < CLASSES; c++) begin
      verdicts_of_class[c] = 0;
      drops_of_class[c] = 0;
      open_of_class[c] = 0;
      certain_drops_of_class[c] = 0;
    end
  endfunction

  // State after the SRAM clear that follows a reset or a BIST flush. The
  // counter's phase follows from the pins after a reset but not after a
  // flush, where base is an estimate until calibrate() is called.
  function automatic void restart(input longint base, input logic phase_known);
    arrivals.delete();
    observed.delete();
    trace_log.delete();
    counter_base = base;
    phase_slack = phase_known ? 0 : PHASE_UNKNOWN;
    lfsr = SEED;
    for (int f = 0; f < FLOWS; f++) begin
      policer_profile[f] = 0;
      shaper_profile[f] = 0;
      committed[f] = huila_tm_tb.settings.burst_committed[0];
      excess[f] = huila_tm_tb.settings.burst_excess[0];
      shaper_tokens[f] = huila_tm_tb.settings.burst_shaper[0];
      refilled_at[f] = 0;
      unchecked[f] = 1'b0;
      traced[f] = 1'b0;
      last_deficit[f] = 0;
    end
    for (int c = 0; c < CLASSES; c++) begin
      low_count[c] = 0;
      high_count[c] = 0;
      average_low[c] = 0;
      average_high[c] = 0;
      for (int h = 0; h < HISTORY; h++) begin
        delta_low[h][c] = 0;
        delta_high[h][c] = 0;
        early[h][c] = 0;
        depth_low[h][c] = 0;
        depth_high[h][c] = 0;
        history_average_low[h][c] = 0;
        history_average_high[h][c] = 0;
      end
    end
    settled = huila_tm_tb.cycle;
  endfunction

  function automatic void calibrate(input longint base);
    counter_base = base;
    phase_slack = 0;
  endfunction

  function automatic logic phase_known();
    return phase_slack == 0;
  endfunction

  // bounds of a class depth in the last settled cycle
  function automatic void depth_bounds(input int class_id, output int low, output int high);
    low = depth_low[settled % HISTORY][class_id];
    high = depth_high[settled % HISTORY][class_id];
  endfunction

  // Bounds of a class depth and average over cycles first to last, as a
  // register read somewhere in that span sees them. The span must be settled.
  function automatic logic class_bounds(input int class_id, input longint first, input longint last,
                                        output int depth_lowest, output int depth_highest,
                                        output int average_lowest, output int average_highest);
    if (last + 2 * phase_slack > settled || first <= settled - HISTORY + 1) begin
      return 1'b0;
    end
    depth_lowest = 4095;
    depth_highest = 0;
    average_lowest = 4095;
    average_highest = 0;
    for (longint z = first; z <= last; z++) begin
      depth_lowest = minimum(depth_lowest, depth_low[z % HISTORY][class_id]);
      depth_highest = maximum(depth_highest, depth_high[z % HISTORY][class_id]);
    end
    for (longint z = first; z <= last + 2 * phase_slack; z++) begin
      average_lowest = minimum(average_lowest, history_average_low[z % HISTORY][class_id]);
      average_highest = maximum(average_highest, history_average_high[z % HISTORY][class_id]);
    end
    return 1'b1;
  endfunction

  function automatic int pending();
    return arrivals.size() + observed.size();
  endfunction

  function automatic longint stamp(input longint y);
    longint count;
    count = y - counter_base;
    if (count < 0) begin
      return 0;
    end
    return count / 256;
  endfunction

  function automatic int rotation(input longint y);
    longint count;
    count = y - counter_base;
    return int'(((count % 16) + 16) % 16);
  endfunction

  function automatic int minimum(input int a, input int b);
    return a < b ? a : b;
  endfunction

  function automatic int maximum(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // per-flow settings written through the window
  function automatic void settings_written(input int flow, input int policer, input int shaper);
    policer_profile[flow] = policer;
    shaper_profile[flow] = shaper;
    committed[flow] = huila_tm_tb.settings.burst_committed[policer];
    excess[flow] = huila_tm_tb.settings.burst_excess[policer];
    shaper_tokens[flow] = huila_tm_tb.settings.burst_shaper[shaper];
    refilled_at[flow] = stamp(huila_tm_tb.cycle);
  endfunction

  // buckets of a flow refilled up to a stamp, as a settings read returns them
  function automatic void refilled(input int flow, input longint at, output int committed_now, output int excess_now, output int shaper_now);
    int     profile;
    int     shift;
    longint elapsed;
    longint fill;
    longint total;
    profile = policer_profile[flow];
    shift = huila_tm_tb.settings.exponent_committed[profile];
    elapsed = (at >> shift) - (refilled_at[flow] >> shift);
    fill = elapsed * huila_tm_tb.settings.rate_committed[profile];
    total = committed[flow] + fill;
    committed_now = int'(total < huila_tm_tb.settings.burst_committed[profile] ? total : huila_tm_tb.settings.burst_committed[profile]);
    total = total - huila_tm_tb.settings.burst_committed[profile];
    if (total < 0) begin
      total = 0;
    end
    total = excess[flow] + total;
    excess_now = int'(total < huila_tm_tb.settings.burst_excess[profile] ? total : huila_tm_tb.settings.burst_excess[profile]);
    profile = shaper_profile[flow];
    shift = huila_tm_tb.settings.exponent_shaper[profile];
    elapsed = (at >> shift) - (refilled_at[flow] >> shift);
    total = shaper_tokens[flow] + elapsed * huila_tm_tb.settings.rate_shaper[profile];
    shaper_now = int'(total < huila_tm_tb.settings.burst_shaper[profile] ? total : huila_tm_tb.settings.burst_shaper[profile]);
  endfunction

  // arrival accepted at the pins in the current cycle
  function automatic void arrival(input logic [31:0] data);
    arrival_t item;
    item.flow = int'(data[31:22]);
    item.length = int'(data[21:6]);
    item.class_id = int'(data[5:2]);
    item.port = int'(data[1:0]);
    item.accepted_at = huila_tm_tb.cycle;
    arrivals.push_back(item);
  endfunction

  // depth events: an increment counts for the low bound from its latest
  // cycle and for the high bound from its earliest, a decrement the reverse
  function automatic void depth_event(input int class_id, input int step, input longint earliest, input longint latest);
    longint first;
    first = settled + 1;
    if (earliest < first) begin
      earliest = first;
    end
    if (latest < earliest) begin
      latest = earliest;
    end
    if (latest - first >= HISTORY) begin
      huila_tm_tb.fail("depth event beyond the model's history");
      return;
    end
    if (step > 0) begin
      delta_low[latest % HISTORY][class_id] += 1;
      delta_high[earliest % HISTORY][class_id] += 1;
    end else begin
      delta_low[earliest % HISTORY][class_id] -= 1;
      delta_high[latest % HISTORY][class_id] -= 1;
    end
  endfunction

  function automatic void departed(input int class_id);
    longint now;
    now = huila_tm_tb.cycle;
    depth_event(class_id, -1, now, now + DECREMENT_LATE);
  endfunction

  function automatic int average_step(input int average, input int depth, input int shift);
    int difference;
    difference = depth - average;
    if (difference > 0) begin
      return average + maximum(1, difference >>> shift);
    end
    if (difference < 0) begin
      return average - maximum(1, (-difference) >>> shift);
    end
    return average;
  endfunction

  // Settle cycle y. The update of the class sampled in cycle s is visible
  // from s + 2 and is applied here at its latest possible cycle.
  function automatic void settle(input longint y);
    int     slot;
    longint sample;
    int     class_id;
    int     lowest;
    int     highest;
    slot = int'(y % HISTORY);
    for (int c = 0; c < CLASSES; c++) begin
      low_count[c] += delta_low[slot][c];
      high_count[c] += delta_high[slot][c];
      delta_low[slot][c] = 0;
      delta_high[slot][c] = 0;
      depth_low[slot][c] = maximum(0, minimum(4095, low_count[c] - early[slot][c]));
      depth_high[slot][c] = maximum(0, minimum(4095, high_count[c]));
    end
    sample = y - 2 - phase_slack;
    lowest = 4095;
    highest = 0;
    class_id = rotation(sample);
    for (longint z = sample - phase_slack; z <= sample + phase_slack; z++) begin
      lowest = minimum(lowest, depth_low[z % HISTORY][class_id]);
      highest = maximum(highest, depth_high[z % HISTORY][class_id]);
    end
    average_low[class_id] = average_step(average_low[class_id], lowest, huila_tm_tb.settings.average_shift[class_id]);
    average_high[class_id] = average_step(average_high[class_id], highest, huila_tm_tb.settings.average_shift[class_id]);
    for (int c = 0; c < CLASSES; c++) begin
      history_average_low[slot][c] = average_low[c];
      history_average_high[slot][c] = average_high[c];
    end
    settled = y;
  endfunction

  function automatic int probability(input int average, input int floor_count, input int slope);
    int     excess_depth;
    longint shifted;
    excess_depth = average - 16 * floor_count;
    if (excess_depth <= 0) begin
      return 0;
    end
    shifted = longint'(excess_depth) << slope;
    return shifted >= 4096 ? 4096 : int'(shifted);
  endfunction

  function automatic logic [15:0] lfsr_step(input logic [15:0] x);
    logic bit_in;
    bit_in = x[0] ^ x[2] ^ x[3] ^ x[5];
    return {bit_in, x[15:1]};
  endfunction

  // evaluate the oldest arrival against its observed verdict
  function automatic void evaluate(input arrival_t item, input observed_t seen);
    longint at;
    int     profile;
    int     shift;
    longint elapsed;
    longint fill;
    longint total;
    int     units;
    int     committed_next;
    int     excess_next;
    int     shaper_next;
    int     color;
    int     floor_count;
    int     slope;
    int     average_lowest;
    int     average_highest;
    int     chance_low;
    int     chance_high;
    int     draw;
    int     wred;
    logic   drop;
    int     latency;

    // latency
    latency = int'(seen.seen_at - item.accepted_at);
    latency_max = maximum(latency_max, latency);
    latency_min = minimum(latency_min, latency);
    if (seen.flow != item.flow) begin
      huila_tm_tb.fail($sformatf("verdict names flow %0d, expected flow %0d accepted in cycle %0d", seen.flow, item.flow, item.accepted_at));
    end

    // refill
    at = stamp(item.accepted_at + STAMP_CYCLE);
    profile = policer_profile[item.flow];
    shift = huila_tm_tb.settings.exponent_committed[profile];
    elapsed = (at >> shift) - (refilled_at[item.flow] >> shift);
    if (elapsed < 0) begin
      elapsed = 0;
    end
    fill = elapsed * huila_tm_tb.settings.rate_committed[profile];
    total = committed[item.flow] + fill;
    committed_next = int'(total < huila_tm_tb.settings.burst_committed[profile] ? total : huila_tm_tb.settings.burst_committed[profile]);
    total = total - huila_tm_tb.settings.burst_committed[profile];
    if (total < 0) begin
      total = 0;
    end
    total = excess[item.flow] + total;
    excess_next = int'(total < huila_tm_tb.settings.burst_excess[profile] ? total : huila_tm_tb.settings.burst_excess[profile]);

    // color
    units = (item.length + 3) / 4;
    if (committed_next >= units) begin
      color = 0;
      committed_next -= units;
    end else if (excess_next >= units) begin
      color = 1;
      excess_next -= units;
    end else begin
      color = 2;
    end

    // wred against the bounds of the class average
    average_lowest = 4095;
    average_highest = 0;
    for (longint z = item.accepted_at + STAMP_CYCLE; z <= item.accepted_at + STAMP_CYCLE + 2 * phase_slack; z++) begin
      average_lowest = minimum(average_lowest, history_average_low[z % HISTORY][item.class_id]);
      average_highest = maximum(average_highest, history_average_high[z % HISTORY][item.class_id]);
    end
    floor_count = color == 0 ? huila_tm_tb.settings.green_min[item.class_id] : huila_tm_tb.settings.yellow_min[item.class_id];
    slope = color == 0 ? huila_tm_tb.settings.green_slope[item.class_id] : huila_tm_tb.settings.yellow_slope[item.class_id];
    chance_low = probability(average_lowest, floor_count, slope);
    chance_high = probability(average_highest, floor_count, slope);
    draw = int'(lfsr[11:0]);
    lfsr = lfsr_step(lfsr);
    // length 0 always drops, whatever WRED decides
    if (item.length == 0) begin
      wred = 1;
    end else if (color == 2) begin
      wred = 1;
    end else if (draw < chance_low) begin
      wred = 1;
      certain_drops_of_class[item.class_id]++;
    end else if (draw >= chance_high) begin
      wred = 0;
    end else begin
      wred = 2;
      open_of_class[item.class_id]++;
    end

    // compare
    if (!unchecked[item.flow] && seen.flow == item.flow) begin
      if (seen.color != color) begin
        huila_tm_tb.fail($sformatf("flow %0d length %0d accepted in cycle %0d: color %0d, expected %0d (committed %0d, excess %0d before the charge)",
                                   item.flow, item.length, item.accepted_at, seen.color, color, committed_next + (color == 0 ? units : 0), excess_next + (color == 1 ? units : 0)));
      end else if (item.length == 0 && !seen.drop) begin
        huila_tm_tb.fail($sformatf("flow %0d class %0d accepted in cycle %0d: a packet of length 0 passed", item.flow, item.class_id, item.accepted_at));
      end else if (wred != 2 && seen.drop != wred[0]) begin
        huila_tm_tb.fail($sformatf("flow %0d class %0d accepted in cycle %0d: drop %0b, expected %0b (random %0d, probability %0d to %0d, average %0d to %0d)",
                                   item.flow, item.class_id, item.accepted_at, seen.drop, wred[0], draw, chance_low, chance_high, average_lowest, average_highest));
      end
    end
    if (traced[item.flow]) begin
      trace_t entry;
      entry.flow = item.flow;
      entry.accepted_at = item.accepted_at;
      entry.seen_at = seen.seen_at;
      entry.color = seen.color;
      entry.drop = seen.drop;
      trace_log.push_back(entry);
    end

    // the block's own decision drives the state from here
    if (unchecked[item.flow]) begin
      color = seen.color;
    end
    drop = seen.drop;

    // shaper
    profile = shaper_profile[item.flow];
    shift = huila_tm_tb.settings.exponent_shaper[profile];
    elapsed = (at >> shift) - (refilled_at[item.flow] >> shift);
    if (elapsed < 0) begin
      elapsed = 0;
    end
    total = shaper_tokens[item.flow] + elapsed * huila_tm_tb.settings.rate_shaper[profile];
    shaper_next = int'(total < huila_tm_tb.settings.burst_shaper[profile] ? total : huila_tm_tb.settings.burst_shaper[profile]);
    last_deficit[item.flow] = 0;
    if (!drop && shaper_next >= item.length) begin
      shaper_next -= item.length;
    end else if (!drop) begin
      last_deficit[item.flow] = item.length - shaper_next;
      shaper_next = 0;
    end

    committed[item.flow] = committed_next;
    excess[item.flow] = excess_next;
    shaper_tokens[item.flow] = shaper_next;
    refilled_at[item.flow] = at;

    // statistics
    verdicts++;
    verdicts_of_class[item.class_id]++;
    if (color == 2) begin
      reds++;
    end else if (color == 1) begin
      yellows++;
    end
    if (drop) begin
      drops++;
      drops_of_class[item.class_id]++;
    end
    if (item.length == 0) begin
      zero_length_verdicts++;
      zero_length_drops += drop ? 1 : 0;
    end
  endfunction

  // A passed packet raises its class in cycle 9. When its flow was already
  // backlogged under another class, the schedule side moves it there.
  function automatic void admitted(input arrival_t item);
    int     record_class;
    longint admitted_at;
    huila_tm_tb.buffer.link(item.flow, item.length, item.port, item.class_id);
    admitted_at = item.accepted_at + VERDICT_CYCLE_ADMIT;
    depth_event(item.class_id, 1, admitted_at, admitted_at);
    record_class = huila_tm_tb.buffer.record_class(item.flow, item.class_id);
    if (record_class != item.class_id) begin
      depth_event(item.class_id, -1, item.accepted_at + CORRECTION_FIRST, item.accepted_at + CORRECTION_FIRST + CORRECTION_CYCLES);
      depth_event(record_class, 1, item.accepted_at + CORRECTION_FIRST, item.accepted_at + CORRECTION_FIRST + CORRECTION_CYCLES);
    end
  endfunction

  always @(posedge clk) begin
    longint now;
    now = huila_tm_tb.cycle;

    // nothing is judged before a reset has acted, since the state of the
    // block and of the bench is arbitrary until then
    if (huila_tm_tb.monitors_on) begin
      // verdict at the pins
      if (vrd_valid) begin
        observed_t seen;
        seen.flow = int'(vrd_flow);
        seen.drop = vrd_drop;
        seen.color = int'(vrd_color);
        seen.seen_at = now;
        if (observed.size() >= arrivals.size()) begin
          huila_tm_tb.fail($sformatf("verdict for flow %0d without an arrival", vrd_flow));
        end else begin
          observed.push_back(seen);
          if (!vrd_drop) begin
            admitted(arrivals[observed.size() - 1]);
          end
        end
      end

      // packets that may have been looked up ahead of their departure
      for (int c = 0; c < CLASSES; c++) begin
        early[now % HISTORY][c] = minimum(4 * AHEAD_PER_PORT, huila_tm_tb.buffer.lookable[c]);
      end

      // settle, then evaluate every arrival whose averages are settled
      while (settled < now - LAG) begin
        settle(settled + 1);
      end
      while (arrivals.size() > 0 && observed.size() > 0 && arrivals[0].accepted_at + STAMP_CYCLE + 2 * phase_slack <= settled) begin
        evaluate(arrivals.pop_front(), observed.pop_front());
      end
    end
  end

endmodule
