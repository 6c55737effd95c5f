module tb_run_order;

  // Weight 255 and 1,500 bytes make an increment of 24,000, so V wraps 2^18
  // in eleven rounds.
  localparam int WEIGHT = 255;
  localparam int LENGTH = 1500;
  localparam int INCREMENT = 24000;

  // Port 0: busy flows, and two that go idle and come back. Twelve busy
  // flows are more than the port looks up ahead of its egress, so some stay
  // queued when the egress stops.
  localparam int BUSY_FIRST = 100;
  localparam int BUSY = 12;
  localparam int BUSY_PACKETS = 24;
  localparam int FLOW_A = 90;
  localparam int FLOW_B = 91;
  localparam int RETURN_PACKETS = 4;

  // Flow A's old tag is near 24,000. It comes back near V = 200,000, where
  // the old tag would look later than V, and flow B near 2^18 + 60,000,
  // a full wrap on, where it would look earlier.
  localparam int RETURN_A_AT = 200000;
  localparam int RETURN_B_AT = 322000;

  // Port 1: weights 0 and 1 (increments 93 and 187). With sixteen flows the
  // light flows never wait for the departure loop, and the heavy ones only
  // when all eight are in it at once, so the share follows the weights.
  localparam int HEAVY_FIRST = 140;
  localparam int LIGHT_FIRST = 150;
  localparam int SHARE_FLOWS = 8;
  localparam int SHARE_PACKETS = 20;
  localparam int MOVER = 92;
  localparam int PORT2_FIRST = 80;

  // port 3: a backlogged flow named with other classes and ports, and a
  // shaped flow whose deficit enters its tag
  localparam int NAMER = 93;
  localparam int SHAPED = 94;
  localparam int SHAPED_NEXT = 86;

  // Port 0 at the end: a flow whose shaper profile has neither refill nor
  // burst, so that every passed packet's deficit is its whole length.
  localparam int SUMMED = 7;
  localparam int SUMMED_PROFILE = 1;
  localparam int SUMMED_WEIGHT = 15;
  int summed_lengths [4] = '{160, 480, 320, 64};

  // Port 1 at the end: a new flow of weight 0 on the same profile at E = 16.
  // A 65,535-byte second packet saturates the deficit field at 4,095 units,
  // and a 1,600-byte third one adds 100 units after the first return's read.
  // An arrival taken at edge n is admitted at edge n + 11.
  localparam int CLIPPED_FLOW = 400;
  localparam int CLIPPED_PORT = 1;
  localparam int CLIPPED_WEIGHT = 0;
  localparam int CLIPPED_DELAY = 16;
  localparam int CLIPPED_FIRST_LENGTH = 64;
  localparam int SATURATING_LENGTH = 65535;
  localparam int CLIPPED_LENGTH = 1600;
  localparam int ADMIT_EDGES = 11;
  int clipped_offsets [4] = '{3, 4, 5, 9};
  localparam int CARRIED_FLOW = 410;
  localparam int CARRIED_THIRD = 5;
  localparam int CARRIED_OFFSET = 9;

  // Port 3 again: a flow whose return is held while eight new flows of
  // weight 127 (increment 12,000) move V by 96,000, so its in-flight entry
  // turns stale and its next tag is V.
  localparam int LATE = 95;
  localparam int FRESH_FIRST = 170;
  localparam int FRESH = 8;
  localparam int NAMER_CLASS = 3;
  localparam int OTHER_CLASS = 4;

  // Port 3 once more: 5,000 bytes at weight 255 make an increment of 80,000,
  // which saturates at 65,535, for a new flow and at a close alike.
  localparam int SATURATED = 96;
  localparam int SATURATED_LENGTH = 5000;
  localparam logic [17:0] SATURATED_INCREMENT = 18'd65535;

  // Port 3 once more: 10,000 bytes at weight 15 make an increment of 10,000,
  // whose product with weight + 1 needs bit 17 of the multiplier's low half.
  localparam int LONG = 97;
  localparam int LONG_LENGTH = 10000;

  // Port 1 at the end: flows whose tags lie 4 apart, each with tag bit 1
  // set, drained by an egress that takes one departure in eight cycles. Once
  // the sorter is down to two entries, every dequeue meets a delete-minimum,
  // and the new head comes from the second entry or the heap root.
  localparam int PROBE_PORT = 1;
  localparam int PROBE_FIRST = 300;
  localparam int PROBE_FLOWS = 40;
  localparam int PROBE_TAKEN = 16;
  localparam int PROBE_FLOW = 350;
  localparam int SORTER_ENTRIES = 16;

  logic [31:0] value;
  int          flows_zero [$];
  int          flows_two [$];

  // Between two departures of a backlogged flow, another backlogged flow of
  // the same weight and length departs at most twice.
  function automatic void check_rounds(input int port, input int flows [$]);
    int positions [int][$];
    int first_of;
    int last_of;
    int count;
    case (port)
      0: foreach (huila_tm_tb.egress0.log[i]) positions[huila_tm_tb.egress0.log[i].flow].push_back(i);
      1: foreach (huila_tm_tb.egress1.log[i]) positions[huila_tm_tb.egress1.log[i].flow].push_back(i);
      2: foreach (huila_tm_tb.egress2.log[i]) positions[huila_tm_tb.egress2.log[i].flow].push_back(i);
      default: foreach (huila_tm_tb.egress3.log[i]) positions[huila_tm_tb.egress3.log[i].flow].push_back(i);
    endcase
    foreach (flows[a]) begin
      foreach (flows[b]) begin
        if (a != b && positions.exists(flows[a]) && positions.exists(flows[b])) begin
          first_of = positions[flows[b]][0];
          last_of = positions[flows[b]][positions[flows[b]].size() - 1];
          for (int k = 0; k + 1 < positions[flows[a]].size(); k++) begin
            if (first_of < positions[flows[a]][k] && last_of > positions[flows[a]][k + 1]) begin
              count = 0;
              foreach (positions[flows[b]][m]) begin
                if (positions[flows[b]][m] > positions[flows[a]][k] && positions[flows[b]][m] < positions[flows[a]][k + 1]) begin
                  count++;
                end
              end
              if (count > 2) begin
                huila_tm_tb.fail($sformatf("port %0d: flow %0d departs %0d times between departures %0d and %0d of flow %0d", port, flows[b], count, positions[flows[a]][k], positions[flows[a]][k + 1], flows[a]));
              end
            end
          end
        end
      end
    end
  endfunction

  // entry order of the queues: modular tags, equal tags by flow number
  function automatic logic earlier(input logic [17:0] tag_a, input int flow_a, input logic [17:0] tag_b, input int flow_b);
    logic [17:0] difference;
    difference = tag_a - tag_b;
    if (difference == 18'h0) begin
      return flow_a < flow_b;
    end
    return difference[17];
  endfunction

  function automatic logic listed(input int wanted, input int values [$]);
    foreach (values[i]) begin
      if (values[i] == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // V of port 0 is read with its egress stopped, so that it stands still,
  // and counted across wraps. The egress is let go for about a round of the
  // busy flows at a time, because their shaper deficits make the step
  // larger than one increment.
  task automatic run_to(input int target, inout longint unwrapped);
    while (unwrapped < longint'(target)) begin
      huila_tm_tb.ready_mode[0] = 0;
      huila_tm_tb.common.cycles(16);
      huila_tm_tb.ready_mode[0] = 3;
      huila_tm_tb.common.cycles(16);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME, value);
      unwrapped += longint'(18'(value[17:0] - 18'(unwrapped)));
      if (huila_tm_tb.buffer.busy_flows_on(0) == 0) begin
        huila_tm_tb.fail($sformatf("port 0 ran dry at V %0d, short of %0d", unwrapped, target));
        return;
      end
    end
  endtask

  function automatic string listing(input int values [$]);
    string text;
    text = "(";
    foreach (values[i]) begin
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    end
    return {text, ")"};
  endfunction

  // A flow that comes back gets V + inc at its admit, whatever its old tag.
  // The queues are held meanwhile, so V stands still, every other backlogged
  // flow of the port is queued with a tag that can be read, and after the
  // release exactly the queued entries earlier than the flow's own depart
  // ahead of it, in their order. A queued tag may lie behind V by the few
  // cycles between a dequeue and its look-up decision, so a second departure
  // of a flow is allowed only when its tag plus the increment is still
  // earlier.
  task automatic comes_back(input int port, input int flow, input int packets, input logic old_looks_later);
    logic [17:0] virtual_time;
    logic [17:0] old_tag;
    logic [17:0] tag;
    logic [17:0] tags [int];
    int          ahead [$];
    int          seen [$];
    int          repeated [$];
    int          first;
    longint      start;
    longint      departures_of_flow;

    // The egress stops first, so V moves by no more than the departure
    // FIFO while the hold crosses from APB.
    huila_tm_tb.ready_mode[port] = 3;
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.ready_mode[port] = 0;
    huila_tm_tb.common.cycles(60);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    virtual_time = value[17:0];
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flow));
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
    old_tag = value[29:12];
    $display("flow %0d comes back on port %0d: V %0d, old tag %0d", flow, port, virtual_time, old_tag);
    if (old_looks_later && (old_tag - virtual_time) >= 18'h20000) begin
      huila_tm_tb.fail($sformatf("flow %0d: old tag %0d does not look later than V %0d, so the run misses its case", flow, old_tag, virtual_time));
    end

    for (int k = 0; k < packets; k++) begin
      huila_tm_tb.source.send(flow, LENGTH, 0, port, 0);
    end
    huila_tm_tb.common.wait_verdicts(3000);
    huila_tm_tb.common.cycles(20);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.VTIME + 16'(4 * port), 32'(virtual_time), 32'h3ffff);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flow));
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_LOW, {8'h0, 2'(port), 2'b01, 20'h0}, 32'h00f00000);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
    tag = value[29:12];
    if (value[30] || tag != virtual_time + 18'(INCREMENT)) begin
      huila_tm_tb.fail($sformatf("flow %0d came back with tag %0d (owed %0b), V %0d plus %0d gives %0d", flow, tag, value[30], virtual_time, INCREMENT, 18'(virtual_time + 18'(INCREMENT))));
    end

    // every other backlogged flow of the port, queued
    for (int f = 0; f < 1024; f++) begin
      if (f != flow && huila_tm_tb.buffer.busy[f] && huila_tm_tb.buffer.port_of[f] == port) begin
        huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(f));
        huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_STATE, 32'h0, 32'h1);
        huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
        if (value[30]) begin
          huila_tm_tb.fail($sformatf("flow %0d is owed on a held port", f));
        end
        tags[f] = value[29:12];
        if (earlier(value[29:12], f, tag, flow)) begin
          ahead.push_back(f);
        end
      end
    end
    for (int i = 1; i < ahead.size(); i++) begin
      for (int j = i; j > 0 && earlier(tags[ahead[j]], ahead[j], tags[ahead[j - 1]], ahead[j - 1]); j--) begin
        int swap;
        swap = ahead[j];
        ahead[j] = ahead[j - 1];
        ahead[j - 1] = swap;
      end
    end

    first = huila_tm_tb.common.log_size(port);
    departures_of_flow = huila_tm_tb.buffer.departures_of_flow[flow];
    huila_tm_tb.settings.hold_departures(1'b0);
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.buffer.departures_of_flow[flow] == departures_of_flow) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 3000) begin
        huila_tm_tb.fail($sformatf("flow %0d never departed after it came back", flow));
        return;
      end
    end
    for (int i = first; i < huila_tm_tb.common.log_size(port); i++) begin
      int other;
      other = huila_tm_tb.common.log_flow(port, i);
      if (other == flow) begin
        break;
      end
      if (listed(other, seen) && !listed(other, repeated) && tags.exists(other) && earlier(tags[other] + 18'(INCREMENT), other, tag, flow)) begin
        repeated.push_back(other);
      end else begin
        seen.push_back(other);
      end
    end
    $display("flow %0d: tag %0d, %0d departures ahead of it, %0d expected by tag", flow, tag, seen.size(), ahead.size());
    if (seen != ahead) begin
      huila_tm_tb.fail($sformatf("port %0d: flows %s depart ahead of flow %0d (tag %0d), the tags give %s", port, listing(seen), flow, tag, listing(ahead)));
    end
  endtask

  function automatic int increment(input int length, input int deficit, input int weight);
    int value_scaled;
    value_scaled = ((length + 16 * (deficit >> 4)) * (weight + 1)) >> 4;
    return value_scaled > 65535 ? 65535 : value_scaled;
  endfunction

  // A shaper with a 1,000-byte burst and no refill: a 1,500-byte packet of
  // the idle flow leaves a 500-byte deficit in its first tag, and a 100-byte
  // packet behind it leaves 100 bytes in the schedule word. A packet of
  // another flow follows in the next cycle, so that the deficit's write
  // cannot be left to a next admit of the same flow.
  task automatic shaper_deficit();
    logic [17:0] virtual_time;
    logic [17:0] tag;
    int          deficit;
    huila_tm_tb.settings.shaper(2, 0, 0, 1000);
    huila_tm_tb.settings.flow(SHAPED, 0, 2, 15);
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.source.send(SHAPED, 1500, 0, 3, 0);
    huila_tm_tb.common.wait_verdicts(200);
    deficit = huila_tm_tb.model.last_deficit[SHAPED];
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * 3), value);
    virtual_time = value[17:0];
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(SHAPED));
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
    tag = value[29:12];
    if (deficit != 500 || 32'(tag - virtual_time) != 32'(increment(1500, deficit, 15))) begin
      huila_tm_tb.fail($sformatf("shaped flow: deficit %0d, tag %0d over V, expected %0d", deficit, tag - virtual_time, increment(1500, 500, 15)));
    end
    huila_tm_tb.source.send(SHAPED, 100, 0, 3, 0);
    huila_tm_tb.source.send(SHAPED_NEXT, 100, 0, 3, 0);
    huila_tm_tb.common.wait_verdicts(200);
    deficit = huila_tm_tb.model.last_deficit[SHAPED];
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
    if (deficit != 100 || value[19:8] != 12'(deficit >> 4)) begin
      huila_tm_tb.fail($sformatf("shaped flow: deficit field %0d, expected %0d for a %0d-byte deficit", value[19:8], deficit >> 4, deficit));
    end
    huila_tm_tb.settings.hold_departures(1'b0);
  endtask

  // Departures held, so the flow stays queued. The first packet starts the
  // busy period and charges its deficit in its own tag, and every later one
  // adds its deficit to the word's uncharged deficit.
  task automatic deficit_sum();
    int uncharged;
    int deficit;
    uncharged = 0;
    huila_tm_tb.settings.shaper(SUMMED_PROFILE, 0, 0, 0);
    huila_tm_tb.settings.flow(SUMMED, 0, SUMMED_PROFILE, SUMMED_WEIGHT);
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(SUMMED));
    foreach (summed_lengths[k]) begin
      huila_tm_tb.source.send(SUMMED, summed_lengths[k], 0, 0, 0);
      huila_tm_tb.common.wait_verdicts(200);
      deficit = huila_tm_tb.model.last_deficit[SUMMED];
      if (deficit != summed_lengths[k]) begin
        huila_tm_tb.fail($sformatf("summed deficits: a %0d-byte packet with an empty shaper left a %0d-byte deficit", summed_lengths[k], deficit));
      end
      if (k > 0) begin
        uncharged += deficit >> 4;
      end
      huila_tm_tb.common.cycles(30);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
      $display("summed deficits: packet %0d of %0d bytes, deficit field %0d, expected %0d", k, summed_lengths[k], value[19:8], uncharged);
      if (value[19:8] != 12'(uncharged) || value[21:20] != 2'd1) begin
        huila_tm_tb.fail($sformatf("summed deficits: after packet %0d (%0d bytes) the word's deficit field reads %0d in state %0d, expected %0d in state 1",
                                   k, summed_lengths[k], value[19:8], value[21:20], uncharged));
      end
    end
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(3000);
  endtask

  // Four 160-byte packets of the same flow, released together. At weight 15
  // an increment is exactly the bytes charged, so whichever close charges a
  // deficit, V ends one increment of length plus deficit per packet on.
  task automatic deficit_charge();
    logic [17:0] virtual_time;
    logic [17:0] expected;
    int          charged;
    huila_tm_tb.return_latency[0] = 0;
    huila_tm_tb.ready_mode[0] = 0;
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME, value);
    virtual_time = value[17:0];
    charged = 0;
    for (int k = 0; k < 4; k++) begin
      huila_tm_tb.source.send(SUMMED, 160, 0, 0, 0);
      huila_tm_tb.common.wait_verdicts(200);
      charged += increment(160, huila_tm_tb.model.last_deficit[SUMMED], SUMMED_WEIGHT);
    end
    huila_tm_tb.common.cycles(30);
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(3000);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME, value);
    expected = virtual_time + 18'(charged);
    $display("charged deficits: V of port 0 moved from %0d to %0d, %0d expected", virtual_time, value[17:0], expected);
    if (value[17:0] != expected) begin
      huila_tm_tb.fail($sformatf("charged deficits: four 160-byte packets with 160-byte deficits moved V of port 0 by %0d, expected %0d",
                                 18'(value[17:0] - virtual_time), charged));
    end
    huila_tm_tb.settings.flow(SUMMED, 0, 0, 0);
  endtask

  // Three packets of a new flow of weight 0 on the empty shaper, at E = 16.
  // The second one's deficit is in the field when the first return reads
  // it, and the third lands the given number of edges after that return is
  // taken, behind its read. The close must leave the third one's deficit for
  // the next close, so the field reads it while the second return is held,
  // and V moves by the increments once the flow has drained.
  // A fourth packet, where given, is admitted at r + 9 and so stands in A1
  // at the close. Its view must take the close's deficit, or its write drops
  // the third one's deficit from the field.
  task automatic clipped_trial(input int port, input int flow, input int offset, input int second_length, input int third_length,
                               input int fourth_length);
    logic [17:0] virtual_time;
    logic [17:0] moved;
    longint      start;
    longint      departed_at;
    longint      returned_at;
    longint      returns;
    int          last_offset;
    int          field;
    int          charged;
    int          left;
    int          expected;
    huila_tm_tb.settings.flow(flow, 0, SUMMED_PROFILE, CLIPPED_WEIGHT);
    huila_tm_tb.return_latency[port] = CLIPPED_DELAY - 1;
    huila_tm_tb.ready_mode[port] = 0;
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    virtual_time = value[17:0];
    huila_tm_tb.common.log_start(port);
    returns = huila_tm_tb.common.returns_on(port);

    // the first departure sets the edges at which the later packets land
    huila_tm_tb.source.send(flow, CLIPPED_FIRST_LENGTH, 0, port, 0);
    huila_tm_tb.source.send(flow, second_length, 0, port, 0);
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.common.log_size(port) == 0) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 500) begin
        huila_tm_tb.fail($sformatf("clipped deficit: flow %0d did not depart", flow));
        return;
      end
    end
    departed_at = huila_tm_tb.common.log_at(port, 0);
    huila_tm_tb.source.send_at(flow, third_length, 0, port, departed_at + CLIPPED_DELAY + offset - ADMIT_EDGES - 1);
    last_offset = offset;
    if (fourth_length != 0) begin
      huila_tm_tb.source.send_at(flow, fourth_length, 0, port, departed_at + CLIPPED_DELAY + CARRIED_OFFSET - ADMIT_EDGES - 1);
      last_offset = CARRIED_OFFSET;
    end
    while (huila_tm_tb.common.returns_on(port) == returns) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 500) begin
        huila_tm_tb.fail($sformatf("clipped deficit: no return of flow %0d taken", flow));
        return;
      end
    end
    huila_tm_tb.hold_returns[port] = 1'b1;
    returned_at = huila_tm_tb.common.last_return_on(port);
    huila_tm_tb.common.wait_verdicts(200);
    if (returned_at != departed_at + CLIPPED_DELAY || huila_tm_tb.source.last_accepted_at + ADMIT_EDGES != returned_at + last_offset ||
        huila_tm_tb.model.last_deficit[flow] != (fourth_length != 0 ? fourth_length : third_length)) begin
      huila_tm_tb.fail($sformatf("clipped deficit: departure at %0d, return at %0d, last packet taken at %0d with a %0d-byte deficit, so the run misses its case",
                                 departed_at, returned_at, huila_tm_tb.source.last_accepted_at, huila_tm_tb.model.last_deficit[flow]));
    end

    // the second packet departs and its return waits
    while (huila_tm_tb.common.log_size(port) < 2) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 1000) begin
        huila_tm_tb.fail($sformatf("clipped deficit: the second packet of flow %0d did not depart", flow));
        break;
      end
    end
    huila_tm_tb.common.cycles(30);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flow));
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
    field = int'(value[19:8]);
    huila_tm_tb.hold_returns[port] = 1'b0;
    huila_tm_tb.common.wait_drained(3000);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    moved = value[17:0] - virtual_time;

    charged = (second_length >> 4) > 4095 ? 4095 : second_length >> 4;
    left = (third_length >> 4) + (fourth_length >> 4);
    expected = increment(CLIPPED_FIRST_LENGTH, CLIPPED_FIRST_LENGTH, CLIPPED_WEIGHT) + increment(second_length, 16 * charged, CLIPPED_WEIGHT) +
               increment(third_length, 16 * left, CLIPPED_WEIGHT);
    if (fourth_length != 0) begin
      expected += increment(fourth_length, 0, CLIPPED_WEIGHT);
    end
    $display("clipped deficit: port %0d, packets of %0d, %0d, %0d and %0d bytes, the third admitted %0d edges after the first return: field %0d (expected %0d), V moved %0d (expected %0d)",
             port, CLIPPED_FIRST_LENGTH, second_length, third_length, fourth_length, offset, field, left, moved, expected);
    if (field != left || int'(moved) != expected) begin
      huila_tm_tb.fail($sformatf("clipped deficit, port %0d, %0d-byte second packet, third admitted at r + %0d, %0d-byte fourth: the first close leaves %0d units in the field and V moves by %0d, expected %0d units and %0d",
                                 port, second_length, offset, fourth_length, field, moved, left, expected));
    end
  endtask

  task automatic clipped_deficit();
    huila_tm_tb.settings.shaper(SUMMED_PROFILE, 0, 0, 0);
    foreach (clipped_offsets[i]) begin
      clipped_trial(CLIPPED_PORT, CLIPPED_FLOW + i, clipped_offsets[i], SATURATING_LENGTH, CLIPPED_LENGTH, 0);
      clipped_trial(CLIPPED_PORT, CLIPPED_FLOW + 4 + i, clipped_offsets[i], 160, 320, 0);
    end
    huila_tm_tb.return_latency[CLIPPED_PORT] = 0;

    // the close's deficit reaches the admit in A1 on every port
    for (int p = 0; p < 4; p++) begin
      clipped_trial(p, CARRIED_FLOW + p, CARRIED_THIRD, 160, 320, 480);
      huila_tm_tb.return_latency[p] = 0;
    end
  endtask

  task automatic late_return();
    logic [17:0] virtual_time;
    logic [17:0] tag;
    logic [17:0] distance;
    huila_tm_tb.settings.flow(LATE, 0, 0, 127);
    for (int f = 0; f < FRESH; f++) begin
      huila_tm_tb.settings.flow(FRESH_FIRST + f, 0, 0, 127);
    end
    huila_tm_tb.return_latency[3] = 0;
    huila_tm_tb.hold_returns[3] = 1'b1;
    huila_tm_tb.source.send(LATE, LENGTH, 0, 3, 0);
    huila_tm_tb.source.send(LATE, LENGTH, 0, 3, 0);
    for (int f = 0; f < FRESH; f++) begin
      huila_tm_tb.source.send(FRESH_FIRST + f, LENGTH, 0, 3, 40);
    end
    huila_tm_tb.common.wait_verdicts(1000);
    huila_tm_tb.common.cycles(60);

    // the late return closes into a held queue, where its tag can be read
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.hold_returns[3] = 1'b0;
    huila_tm_tb.common.cycles(60);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * 3), value);
    virtual_time = value[17:0];
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(LATE));
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
    tag = value[29:12];
    distance = tag - virtual_time;
    $display("late return: V %0d, tag %0d", virtual_time, tag);
    if (distance >= 18'h10000) begin
      huila_tm_tb.fail($sformatf("late return: tag %0d lies %0d from V %0d", tag, distance, virtual_time));
    end
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(3000);
  endtask

  task automatic saturated_increment();
    logic [17:0] virtual_time;
    longint      departures;
    huila_tm_tb.settings.flow(SATURATED, 0, 0, WEIGHT);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * 3), value);
    virtual_time = value[17:0];
    huila_tm_tb.ready_mode[3] = 3;
    huila_tm_tb.source.send(SATURATED, SATURATED_LENGTH, 0, 3, 0);
    huila_tm_tb.source.send(SATURATED, SATURATED_LENGTH, 0, 3, 0);
    huila_tm_tb.common.wait_verdicts(200);
    huila_tm_tb.common.cycles(30);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(SATURATED));
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_HIGH, {2'b00, 18'(virtual_time + SATURATED_INCREMENT), 12'h0}, 32'hffff_f000);

    // one departure, then the next tag is read while it waits in the FIFO
    departures = huila_tm_tb.egress3.departures;
    huila_tm_tb.ready_mode[3] = 0;
    while (huila_tm_tb.egress3.departures == departures) begin
      @(posedge huila_tm_tb.clk);
    end
    huila_tm_tb.ready_mode[3] = 3;
    huila_tm_tb.common.cycles(60);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_HIGH, {2'b00, 18'(virtual_time + 2 * SATURATED_INCREMENT), 12'h0}, 32'hffff_f000);
    huila_tm_tb.ready_mode[3] = 0;
  endtask

  task automatic long_increment();
    logic [17:0] virtual_time;
    huila_tm_tb.settings.flow(LONG, 0, 0, 15);
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * 3), value);
    virtual_time = value[17:0];
    huila_tm_tb.source.send(LONG, LONG_LENGTH, 0, 3, 0);
    huila_tm_tb.common.wait_verdicts(200);
    huila_tm_tb.common.cycles(30);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(LONG));
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_HIGH, {2'b00, 18'(virtual_time + 18'(increment(LONG_LENGTH, 0, 15))), 12'h0}, 32'hffff_f000);
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(3000);
  endtask

  // live tags of a held port lie within 2^16 of its virtual time
  task automatic check_window(input int port, input int flows [$]);
    logic [17:0] virtual_time;
    logic [17:0] tag;
    logic [17:0] distance;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    virtual_time = value[17:0];
    foreach (flows[i]) begin
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flows[i]));
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_STATE, value);
      if (!value[0] && huila_tm_tb.buffer.backlog(flows[i]) > 0) begin
        huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_HIGH, value);
        tag = value[29:12];
        distance = tag - virtual_time;
        if (value[30]) begin
          huila_tm_tb.fail($sformatf("flow %0d is owed on a port with credits", flows[i]));
        end else if (distance >= 18'h10000 && distance <= 18'h30000) begin
          huila_tm_tb.fail($sformatf("port %0d: flow %0d has tag %0d, V is %0d", port, flows[i], tag, virtual_time));
        end
      end
    end
    $display("port %0d: V %0d, tags checked for %0d flows", port, virtual_time, flows.size());
  endtask

  // A flow admitted while the egress is stopped, one tag unit ahead of the
  // sorter's head, must depart right before that head.
  task automatic ahead_of_head();
    logic [17:0] start_time;
    logic [17:0] virtual_time;
    logic [17:0] distance;
    int          offset;
    int          head;
    int          expected [$];
    int          seen [$];
    longint      start;

    // tags start_time + 4 (k + 1) + offset, with departures held
    huila_tm_tb.return_latency[PROBE_PORT] = 0;
    huila_tm_tb.ready_mode[PROBE_PORT] = 4;
    huila_tm_tb.settings.hold_departures(1'b1);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * PROBE_PORT), value);
    start_time = value[17:0];
    offset = int'(2'(2'd2 - start_time[1:0]));
    huila_tm_tb.common.log_start(PROBE_PORT);
    for (int k = 0; k < PROBE_FLOWS; k++) begin
      huila_tm_tb.source.send(PROBE_FIRST + k, 16 * (4 * (k + 1) + offset), 0, PROBE_PORT, 0);
    end
    huila_tm_tb.common.wait_verdicts(500);
    huila_tm_tb.common.cycles(40);

    // slow drain, then the egress stops with the departure FIFO full
    huila_tm_tb.settings.hold_departures(1'b0);
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.common.log_size(PROBE_PORT) < PROBE_TAKEN) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 2000) begin
        huila_tm_tb.fail($sformatf("port %0d: %0d of %0d departures in 2,000 cycles", PROBE_PORT, huila_tm_tb.common.log_size(PROBE_PORT), PROBE_TAKEN));
        return;
      end
    end
    huila_tm_tb.ready_mode[PROBE_PORT] = 3;
    huila_tm_tb.common.cycles(40);

    // V is the tag of the last look-up, and the next flow is the head
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * PROBE_PORT), value);
    virtual_time = value[17:0];
    distance = virtual_time - start_time;
    head = (int'(distance) - offset) / 4;
    if ((int'(distance) - offset) % 4 != 0 || head <= SORTER_ENTRIES || head + 2 >= PROBE_FLOWS) begin
      huila_tm_tb.fail($sformatf("port %0d: V %0d lies %0d past the first tag base, so the run misses its case", PROBE_PORT, virtual_time, distance));
      return;
    end
    huila_tm_tb.source.send(PROBE_FLOW, 16 * 3, 0, PROBE_PORT, 0);
    huila_tm_tb.common.wait_verdicts(200);
    huila_tm_tb.common.cycles(40);
    huila_tm_tb.ready_mode[PROBE_PORT] = 0;
    huila_tm_tb.common.wait_drained(3000);

    for (int k = 0; k < PROBE_FLOWS; k++) begin
      if (k == head) begin
        expected.push_back(PROBE_FLOW);
      end
      expected.push_back(PROBE_FIRST + k);
    end
    for (int i = 0; i < huila_tm_tb.common.log_size(PROBE_PORT); i++) begin
      seen.push_back(huila_tm_tb.common.log_flow(PROBE_PORT, i));
    end
    $display("port %0d: flow %0d admitted one tag unit ahead of flow %0d, departure %0d of %0d", PROBE_PORT, PROBE_FLOW, PROBE_FIRST + head, head, seen.size());
    if (seen != expected) begin
      huila_tm_tb.fail($sformatf("port %0d departs %s, the tags give %s", PROBE_PORT, listing(seen), listing(expected)));
    end
  endtask

  task automatic run();
    longint      unwrapped;
    longint      counted;
    int          low;
    int          high;
    int          heavy;
    int          light;
    int          end_of_share;

    huila_tm_tb.common.power_up();
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.return_latency[p] = 0;
    end
    for (int f = 0; f < BUSY; f++) begin
      huila_tm_tb.settings.flow(BUSY_FIRST + f, 0, 0, WEIGHT);
      flows_zero.push_back(BUSY_FIRST + f);
    end
    huila_tm_tb.settings.flow(FLOW_A, 0, 0, WEIGHT);
    huila_tm_tb.settings.flow(FLOW_B, 0, 0, WEIGHT);
    huila_tm_tb.settings.flow(MOVER, 0, 0, WEIGHT);
    for (int f = 0; f < SHARE_FLOWS; f++) begin
      huila_tm_tb.settings.flow(LIGHT_FIRST + f, 0, 0, 1);
    end
    for (int f = 0; f < 3; f++) begin
      huila_tm_tb.settings.flow(PORT2_FIRST + f, 0, 0, WEIGHT);
      flows_two.push_back(PORT2_FIRST + f);
    end

    // A and B leave one packet each near V = 0, and the mover one on port 1
    huila_tm_tb.source.send(FLOW_A, LENGTH, 0, 0, 0);
    huila_tm_tb.source.send(FLOW_B, LENGTH, 0, 0, 0);
    huila_tm_tb.source.send(MOVER, LENGTH, 0, 1, 0);
    huila_tm_tb.common.wait_drained(500);

    // the mover comes back on port 2 once that port's flows have spread
    // their tags
    huila_tm_tb.egress0.record = 1'b1;
    huila_tm_tb.egress1.record = 1'b1;
    huila_tm_tb.egress2.record = 1'b1;
    for (int k = 0; k < 12; k++) begin
      for (int f = 0; f < 3; f++) begin
        huila_tm_tb.source.send(PORT2_FIRST + f, LENGTH, 2, 2, 0);
      end
    end
    counted = huila_tm_tb.egress2.departures;
    while (huila_tm_tb.egress2.departures < counted + 6) begin
      @(posedge huila_tm_tb.clk);
    end
    comes_back(2, MOVER, 3, 1'b0);
    flows_two.push_back(MOVER);

    // the busy flows carry V of port 0 round the wrap
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME, value);
    unwrapped = longint'(value[17:0]);
    for (int k = 0; k < BUSY_PACKETS; k++) begin
      for (int f = 0; f < BUSY; f++) begin
        huila_tm_tb.source.send(BUSY_FIRST + f, LENGTH, 0, 0, 0);
      end
    end
    for (int k = 0; k < SHARE_PACKETS; k++) begin
      for (int f = 0; f < SHARE_FLOWS; f++) begin
        huila_tm_tb.source.send(HEAVY_FIRST + f, LENGTH, 1, 1, 0);
        huila_tm_tb.source.send(LIGHT_FIRST + f, LENGTH, 1, 1, 0);
      end
    end
    while (huila_tm_tb.buffer.busy_flows_on(0) < BUSY) begin
      @(posedge huila_tm_tb.clk);
    end
    run_to(RETURN_A_AT, unwrapped);
    comes_back(0, FLOW_A, RETURN_PACKETS, 1'b1);
    flows_zero.push_back(FLOW_A);
    run_to(RETURN_B_AT, unwrapped);
    comes_back(0, FLOW_B, RETURN_PACKETS, 1'b0);
    flows_zero.push_back(FLOW_B);

    // window invariant with port 0 held
    huila_tm_tb.ready_mode[0] = 3;
    huila_tm_tb.common.cycles(60);
    check_window(0, flows_zero);
    huila_tm_tb.ready_mode[0] = 0;

    // a backlogged flow named with another class and another port
    huila_tm_tb.ready_mode[3] = 3;
    for (int k = 0; k < 3; k++) begin
      huila_tm_tb.source.send(NAMER, 200, NAMER_CLASS, 3, 0);
    end
    huila_tm_tb.common.cycles(30);
    huila_tm_tb.source.send(NAMER, 300, OTHER_CLASS, 3, 0);
    huila_tm_tb.source.send(NAMER, 400, OTHER_CLASS, 3, 2);
    huila_tm_tb.source.send(NAMER, 500, NAMER_CLASS, 0, 2);
    huila_tm_tb.source.send(NAMER, 600, NAMER_CLASS, 1, 5);
    huila_tm_tb.common.cycles(80);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.CLASS_STATE + 16'(4 * OTHER_CLASS), value);
    huila_tm_tb.model.depth_bounds(OTHER_CLASS, low, high);
    if (value[11:0] < low || value[11:0] > high) begin
      huila_tm_tb.fail($sformatf("class %0d depth %0d outside the model's %0d to %0d", OTHER_CLASS, value[11:0], low, high));
    end
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.CLASS_STATE + 16'(4 * NAMER_CLASS), value);
    huila_tm_tb.model.depth_bounds(NAMER_CLASS, low, high);
    if (value[11:0] < low || value[11:0] > high) begin
      huila_tm_tb.fail($sformatf("class %0d depth %0d outside the model's %0d to %0d", NAMER_CLASS, value[11:0], low, high));
    end
    huila_tm_tb.ready_mode[3] = 0;
    huila_tm_tb.common.wait_drained(20000);
    shaper_deficit();
    huila_tm_tb.common.wait_drained(20000);
    late_return();
    saturated_increment();
    huila_tm_tb.common.wait_drained(20000);
    long_increment();

    huila_tm_tb.common.wait_drained(20000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.MISMATCH, 32'(huila_tm_tb.buffer.port_mismatches + huila_tm_tb.buffer.class_mismatches), 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * NAMER_CLASS), 32'h0, 32'hfff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * OTHER_CLASS), 32'h0, 32'hfff);

    // departure order
    check_rounds(0, flows_zero);
    check_rounds(2, flows_two);

    // Weight 0 gets twice the departures of weight 1 while both are
    // backlogged, up to the last departure of weight 0. The eight flows of one
    // weight move with equal tags and leave in batches of eight, so a window
    // of fixed length ends part way through a batch and swings by one batch.
    end_of_share = -1;
    foreach (huila_tm_tb.egress1.log[i]) begin
      if (huila_tm_tb.egress1.log[i].flow >= HEAVY_FIRST && huila_tm_tb.egress1.log[i].flow < HEAVY_FIRST + SHARE_FLOWS) begin
        end_of_share = i;
      end
    end
    heavy = 0;
    light = 0;
    foreach (huila_tm_tb.egress1.log[i]) begin
      if (i <= end_of_share) begin
        if (huila_tm_tb.egress1.log[i].flow >= HEAVY_FIRST && huila_tm_tb.egress1.log[i].flow < HEAVY_FIRST + SHARE_FLOWS) begin
          heavy++;
        end else if (huila_tm_tb.egress1.log[i].flow >= LIGHT_FIRST && huila_tm_tb.egress1.log[i].flow < LIGHT_FIRST + SHARE_FLOWS) begin
          light++;
        end
      end
    end
    $display("port 1: weight 0 departed %0d times, weight 1 %0d times", heavy, light);
    if (light == 0 || heavy * 10 < light * 15 || heavy * 10 > light * 25) begin
      huila_tm_tb.fail($sformatf("weights 0 and 1 share port 1 as %0d to %0d, not about 2 to 1", heavy, light));
    end
    ahead_of_head();

    deficit_sum();
    deficit_charge();
    clipped_deficit();
  endtask

endmodule
