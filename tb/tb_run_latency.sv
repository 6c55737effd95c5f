module tb_run_latency;

  localparam int FLOW = 7;
  localparam int SECOND_FLOW = 15;
  localparam int FILLER_FIRST = 100;
  localparam int TRAIN = 30;
  localparam int TRAIN_CLASS = 1;
  localparam int FILLER_CLASS = 2;

  // an idle flow and a class that no other packet of the run uses
  localparam int IDLE_FLOW = 8;
  localparam int IDLE_CLASS = 6;

  // One stream of a fresh flow for each phase of the WRED rotation. Even
  // phases use class 9 and odd ones class 11, so that the two classes
  // together meet every offset from their sample once, and each stream's
  // drops follow its own class's average while the other's stays 0.
  localparam int ROTATION_CLASS = 9;
  localparam int ROTATION_OTHER_CLASS = 11;
  localparam int ROTATION_FLOW = 700;
  localparam int ROTATION_STREAM = 28;

  // Packets over 16 KB against a 100-unit committed and a 2,000-unit excess
  // bucket that never refill. The first is charged 4,500 units and is red.
  localparam int LONG_FLOW = 830;
  localparam int LONG_PROFILE = 3;

  // one flow a class, with class c holding c + 1 packets
  localparam int AVERAGE_FLOW = 800;

  // Class depths lowered by each port's look-ups: one flow a class waits
  // on a stopped port, and one packet of every class departs on the port
  // under test, which must leave every depth as it was.
  localparam int LANE_FLOW = 200;
  localparam int LANE_HELD = 2;

  // Class 4 drops every yellow packet above a depth of 0, while its
  // neighbours keep the slope of 0. Green packets are never dropped.
  localparam int YELLOW_CLASS = 4;
  localparam int YELLOW_FLOW = 820;
  localparam int YELLOW_PROFILE = 3;
  localparam int YELLOW_PACKETS = 12;

  // Lengths that cross the 4-byte charge unit and the bucket sizes. With
  // +zero_length the 4-byte packet becomes one of length 0, which is
  // dropped at every forwarding distance.
  logic zero_length;

  initial begin
    zero_length = $test$plusargs("zero_length");
  end

  function automatic int length_of(input int index);
    int lengths [8] = '{1000, 65, 1500, 64, 333, 4, 1200, 777};
    if (zero_length && index % 8 == 5) begin
      return 0;
    end
    return lengths[index % 8];
  endfunction

  // one train of the flow at distance gap + 1, the gaps filled or left idle
  task automatic train(input int flow, input int gap, input logic filled, input int seed);
    for (int i = 0; i < TRAIN; i++) begin
      if (filled) begin
        huila_tm_tb.source.send(flow, length_of(i + seed), TRAIN_CLASS, 0, 0);
        for (int g = 0; g < gap; g++) begin
          huila_tm_tb.source.send(FILLER_FIRST + (i * 7 + g) % 64, 64 + 16 * g, FILLER_CLASS, 1 + g % 3, 0);
        end
      end else begin
        huila_tm_tb.source.send(flow, length_of(i + seed), TRAIN_CLASS, 0, i == 0 ? 0 : gap);
      end
    end
  endtask

  task automatic run();
    int colors [3];

    huila_tm_tb.common.power_up();
    huila_tm_tb.common.calibrate_stamp();

    // 1,500 committed and 1,000 excess bytes, refilled 4,092 bytes per stamp
    huila_tm_tb.settings.policer(1, 1023, 0, 375, 250);
    // the same buckets refilled 2,000 bytes every 8 stamps
    huila_tm_tb.settings.policer(2, 500, 3, 375, 250);
    huila_tm_tb.settings.flow(FLOW, 1, 0, 15);
    huila_tm_tb.settings.flow(SECOND_FLOW, 2, 0, 15);

    // review case: three 1,000-byte packets in consecutive cycles
    huila_tm_tb.model.trace_log.delete();
    huila_tm_tb.model.traced[FLOW] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      huila_tm_tb.source.send(FLOW, 1000, TRAIN_CLASS, 0, 0);
    end
    huila_tm_tb.common.wait_verdicts(200);
    for (int i = 0; i < 3; i++) begin
      colors[i] = huila_tm_tb.model.trace_log.size() > i ? huila_tm_tb.model.trace_log[i].color : -1;
    end
    if (colors[0] != 0 || colors[1] != 1 || colors[2] != 2) begin
      huila_tm_tb.fail($sformatf("three 1,000-byte packets on 1,500 committed and 1,000 excess bytes colored %0d %0d %0d, expected green, yellow, red", colors[0], colors[1], colors[2]));
    end
    huila_tm_tb.model.traced[FLOW] = 1'b0;

    // trains at every forwarding distance, between refills
    for (int gap = 0; gap <= 6; gap++) begin
      huila_tm_tb.common.cycles(300);
      train(FLOW, gap, 1'b1, gap);
      huila_tm_tb.common.wait_verdicts(2000);
      if (gap > 0) begin
        huila_tm_tb.common.cycles(300);
        train(SECOND_FLOW, gap, 1'b0, gap + 3);
        huila_tm_tb.common.wait_verdicts(2000);
      end
    end

    // the pipeline has a fixed length without contention
    if (huila_tm_tb.source.ready_low_cycles != 0) begin
      huila_tm_tb.fail($sformatf("arr_ready fell for %0d cycles without contention", huila_tm_tb.source.ready_low_cycles));
    end
    if (huila_tm_tb.model.latency_min != huila_tm_tb.model.latency_max) begin
      huila_tm_tb.fail($sformatf("verdict latency varies from %0d to %0d cycles", huila_tm_tb.model.latency_min, huila_tm_tb.model.latency_max));
    end
    $display("verdicts %0d, yellow %0d, red %0d, latency %0d cycles", huila_tm_tb.model.verdicts, huila_tm_tb.model.yellows, huila_tm_tb.model.reds, huila_tm_tb.model.latency_max);
    huila_tm_tb.figure("verdict_cycles", huila_tm_tb.model.latency_max);

    if (zero_length && huila_tm_tb.model.zero_length_verdicts == 0) begin
      huila_tm_tb.fail("no packet of length 0 in the trains");
    end

    // every passed packet has been looked up, and only passed ones counted
    huila_tm_tb.common.wait_drained(5000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * TRAIN_CLASS), 32'h0, 32'h0000_0fff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * FILLER_CLASS), 32'h0, 32'h0000_0fff);
    zero_length_alone();
    rotation_phase();
    long_packets();
    own_averages();
    class_lanes();
  endtask

  task automatic read_depths(output int depths [16]);
    logic [31:0] value;
    for (int c = 0; c < 16; c++) begin
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.CLASS_STATE + 16'(4 * c), value);
      depths[c] = int'(value[11:0]);
    end
  endtask

  // A stopped port looks up at most the head of each of its flows, so the
  // held depths settle at 1 or 2 and no longer move.
  task automatic class_lanes();
    int held_depths [16];
    int depths [16];
    for (int p = 0; p < 4; p++) begin
      int held_port;
      int held_flow;
      int passing_flow;
      logic departed;
      held_port = (p + 1) % 4;
      held_flow = LANE_FLOW + 32 * p;
      passing_flow = held_flow + 16;
      huila_tm_tb.ready_mode[held_port] = 3;
      for (int c = 0; c < 16; c++) begin
        for (int i = 0; i < LANE_HELD; i++) begin
          huila_tm_tb.source.send(held_flow + c, 64, c, held_port, 0);
        end
      end
      huila_tm_tb.common.wait_verdicts(500);
      huila_tm_tb.common.cycles(100);
      read_depths(held_depths);
      for (int c = 0; c < 16; c++) begin
        if (held_depths[c] < 1) begin
          huila_tm_tb.fail($sformatf("class %0d depth %0d with %0d packets waiting on stopped port %0d", c, held_depths[c], LANE_HELD, held_port));
        end
        huila_tm_tb.source.send(passing_flow + c, 64, c, p, 0);
      end
      huila_tm_tb.common.wait_verdicts(500);
      departed = 1'b0;
      for (int t = 0; t < 2000 && !departed; t++) begin
        huila_tm_tb.common.cycles(1);
        departed = huila_tm_tb.common.owed_on(p) == 0;
        for (int c = 0; c < 16; c++) begin
          departed &= huila_tm_tb.buffer.departures_of_flow[passing_flow + c] == 1;
        end
      end
      if (!departed) begin
        huila_tm_tb.fail($sformatf("16 packets on port %0d did not depart while port %0d was stopped", p, held_port));
      end
      huila_tm_tb.common.cycles(40);
      read_depths(depths);
      for (int c = 0; c < 16; c++) begin
        if (depths[c] != held_depths[c]) begin
          huila_tm_tb.fail($sformatf("class %0d depth %0d after one packet of each class departed on port %0d, %0d before", c, depths[c], p, held_depths[c]));
        end
      end
      huila_tm_tb.ready_mode[held_port] = 0;
      huila_tm_tb.common.wait_drained(3000);
    end
    read_depths(depths);
    for (int c = 0; c < 16; c++) begin
      if (depths[c] != 0) begin
        huila_tm_tb.fail($sformatf("class %0d depth %0d after the drain", c, depths[c]));
      end
    end
  endtask

  task automatic long_packets();
    int lengths [4] = '{18000, 6000, 20000, 4000};
    huila_tm_tb.settings.policer(LONG_PROFILE, 0, 0, 100, 2000);
    huila_tm_tb.settings.flow(LONG_FLOW, LONG_PROFILE, 0, 15);
    foreach (lengths[i]) begin
      huila_tm_tb.source.send(LONG_FLOW, lengths[i], TRAIN_CLASS, 1, 0);
    end
    huila_tm_tb.common.wait_drained(2000);
  endtask

  // With departures held every class keeps its depth, and with W = 0 its
  // average reaches the depth within one rotation. Yellow packets then test
  // the slope of their own class.
  task automatic own_averages();
    logic [11:0] expected;
    huila_tm_tb.settings.hold_departures(1'b1);
    for (int c = 0; c < 16; c++) begin
      for (int i = 0; i <= c; i++) begin
        huila_tm_tb.source.send(AVERAGE_FLOW + c, 64, c, c % 4, 0);
      end
    end
    huila_tm_tb.common.wait_verdicts(500);
    huila_tm_tb.common.cycles(40);
    for (int c = 0; c < 16; c++) begin
      expected = 12'(c + 1);
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * c), {4'h0, expected, 4'h0, expected}, 32'h0fff_0fff);
    end

    huila_tm_tb.settings.policer(YELLOW_PROFILE, 0, 0, 16, 32767);
    huila_tm_tb.settings.wred(YELLOW_CLASS, 255, 0, 0, 12, 0);
    huila_tm_tb.settings.flow(YELLOW_FLOW, YELLOW_PROFILE, 0, 15);
    for (int i = 0; i < YELLOW_PACKETS; i++) begin
      huila_tm_tb.source.send(YELLOW_FLOW, 64, YELLOW_CLASS, 0, 0);
    end
    huila_tm_tb.common.wait_verdicts(500);
    huila_tm_tb.settings.wred(YELLOW_CLASS, 255, 255, 0, 0, 0);
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(3000);
    if (huila_tm_tb.buffer.departures_of_flow[YELLOW_FLOW] != 1) begin
      huila_tm_tb.fail($sformatf("flow %0d departed %0d times, only its green packet passes", YELLOW_FLOW, huila_tm_tb.buffer.departures_of_flow[YELLOW_FLOW]));
    end
  endtask

  // Packets of length 0 of an idle flow, with departures held so that a
  // scheduled one would still stand in its class depth. The model checks
  // that each is green and dropped, and nothing of the flow may change.
  task automatic zero_length_alone();
    huila_tm_tb.settings.hold_departures(1'b1);
    for (int i = 0; i < 4; i++) begin
      huila_tm_tb.source.send(IDLE_FLOW, 0, IDLE_CLASS, 2, i);
    end
    huila_tm_tb.common.wait_verdicts(200);
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * IDLE_CLASS), 32'h0, 32'h0fff_0fff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.OCCUPANCY, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(IDLE_FLOW));
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_LOW, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_HIGH, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_STATE, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, 32'(IDLE_FLOW));
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_POLICER, huila_tm_tb.settings.policer_burst_word(0), 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_SHAPER, 32'(huila_tm_tb.settings.burst_shaper[0]), 32'h0000_3fff);
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(500);
    if (huila_tm_tb.buffer.departures_of_flow[IDLE_FLOW] != 0) begin
      huila_tm_tb.fail($sformatf("flow %0d departed %0d times with only packets of length 0", IDLE_FLOW, huila_tm_tb.buffer.departures_of_flow[IDLE_FLOW]));
    end
    $display("packets of length 0: %0d dropped of %0d verdicts", huila_tm_tb.model.zero_length_drops, huila_tm_tb.model.zero_length_verdicts);
  endtask

  // With W = 0, both MIN 0 and both SLOPE 12, the class average is the
  // depth at the class's last sample and a packet drops exactly when that
  // is 1 or more. Departures are held, so the depth counts every passed
  // packet from its cycle 9. The first packet of a stream passes, and the
  // others pass until the first sample at or after its cycle 9 is read in
  // their cycle 4, two cycles after the sample.
  task automatic rotation_phase();
    int wrong;
    int passes [16];
    huila_tm_tb.settings.wred(ROTATION_CLASS, 0, 0, 12, 12, 0);
    huila_tm_tb.settings.wred(ROTATION_OTHER_CLASS, 0, 0, 12, 12, 0);
    wrong = 0;
    for (int k = 0; k < 16; k++) begin
      int     flow;
      int     class_id;
      longint sample;
      logic   expected;
      flow = ROTATION_FLOW + k;
      class_id = k % 2 == 0 ? ROTATION_CLASS : ROTATION_OTHER_CLASS;
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * ROTATION_CLASS), 32'h0, 32'h0fff_0fff);
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * ROTATION_OTHER_CLASS), 32'h0, 32'h0fff_0fff);
      huila_tm_tb.settings.hold_departures(1'b1);
      huila_tm_tb.common.cycles(40);
      while (huila_tm_tb.model.rotation(huila_tm_tb.cycle) != k) begin
        huila_tm_tb.common.cycles(1);
      end
      huila_tm_tb.model.trace_log.delete();
      huila_tm_tb.model.traced[flow] = 1'b1;
      for (int i = 0; i < ROTATION_STREAM; i++) begin
        huila_tm_tb.source.send(flow, 64, class_id, 3, 0);
      end
      huila_tm_tb.common.wait_verdicts(300);
      huila_tm_tb.model.traced[flow] = 1'b0;

      sample = huila_tm_tb.model.trace_log[0].accepted_at + huila_tm_tb.model.VERDICT_CYCLE_ADMIT;
      while (huila_tm_tb.model.rotation(sample) != class_id) begin
        sample++;
      end
      passes[k] = 0;
      foreach (huila_tm_tb.model.trace_log[i]) begin
        expected = huila_tm_tb.model.trace_log[i].accepted_at + huila_tm_tb.model.STAMP_CYCLE >= sample + 2;
        if (huila_tm_tb.model.trace_log[i].drop != expected) begin
          wrong++;
          if (wrong <= 4) begin
            huila_tm_tb.fail($sformatf("class %0d sampled in cycle %0d: arrival of cycle %0d drop %0b, expected %0b", class_id, sample,
                                       huila_tm_tb.model.trace_log[i].accepted_at, huila_tm_tb.model.trace_log[i].drop, expected));
          end
        end
        passes[k] += huila_tm_tb.model.trace_log[i].drop ? 0 : 1;
      end
      huila_tm_tb.model.trace_log.delete();
      huila_tm_tb.settings.hold_departures(1'b0);
      huila_tm_tb.common.wait_drained(2000);
    end
    huila_tm_tb.settings.wred(ROTATION_CLASS, 255, 255, 0, 0, 0);
    huila_tm_tb.settings.wred(ROTATION_OTHER_CLASS, 255, 255, 0, 0, 0);
    $display("rotation: 16 phases, passes %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d verdicts off",
             passes[0], passes[1], passes[2], passes[3], passes[4], passes[5], passes[6], passes[7],
             passes[8], passes[9], passes[10], passes[11], passes[12], passes[13], passes[14], passes[15], wrong);
  endtask

endmodule
