module tb_run_order;

  // Weight 255 and 1,500 bytes make an increment of 24,000, so V wraps 2^18
  // in eleven rounds.
  localparam int WEIGHT = 255;
  localparam int LENGTH = 1500;
  localparam int INCREMENT = 24000;

  // port 0: four busy flows, and two that go idle and come back
  localparam int BUSY_FIRST = 100;
  localparam int BUSY = 4;
  localparam int BUSY_PACKETS = 24;
  localparam int FLOW_A = 90;
  localparam int FLOW_B = 91;
  localparam int RETURN_PACKETS = 4;

  // Flow A's old tag is near 24,000. It comes back near V = 200,000, where
  // the old tag would look later than V, and flow B near 2^18 + 60,000,
  // a full wrap on, where it would look earlier.
  localparam int RETURN_A_AT = 200000;
  localparam int RETURN_B_AT = 322000;

  // Port 1: weights 0 and 1 (increments 93 and 187). Sixteen flows keep the
  // port off the departure loop's limit, so the share follows the weights.
  localparam int HEAVY_FIRST = 140;
  localparam int LIGHT_FIRST = 150;
  localparam int SHARE_FLOWS = 8;
  localparam int SHARE_PACKETS = 20;
  localparam int MOVER = 92;
  localparam int PORT2_FIRST = 160;

  // port 3: a backlogged flow named with other classes and ports, and a
  // shaped flow whose deficit enters its tag
  localparam int NAMER = 93;
  localparam int SHAPED = 94;

  // Port 3 again: a flow whose return is held while eight new flows of
  // weight 127 (increment 12,000) move V by 96,000, so its in-flight entry
  // turns stale and its next tag is V.
  localparam int LATE = 95;
  localparam int FRESH_FIRST = 170;
  localparam int FRESH = 8;
  localparam int NAMER_CLASS = 3;
  localparam int OTHER_CLASS = 4;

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

  // departures of the port from a flow's arrival to its first departure
  task automatic time_to_depart(input int port, input int flow, input int limit);
    longint start;
    longint departures_before;
    longint departures_of_flow;
    start = huila_tm_tb.cycle;
    departures_of_flow = huila_tm_tb.buffer.departures_of_flow[flow];
    departures_before = port == 0 ? huila_tm_tb.egress0.departures : huila_tm_tb.egress2.departures;
    while (huila_tm_tb.buffer.departures_of_flow[flow] == departures_of_flow) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 3000) begin
        huila_tm_tb.fail($sformatf("flow %0d never departed after it came back", flow));
        return;
      end
    end
    departures_before = (port == 0 ? huila_tm_tb.egress0.departures : huila_tm_tb.egress2.departures) - departures_before - 1;
    $display("flow %0d came back on port %0d and departed after %0d others", flow, port, departures_before);
    if (departures_before > limit) begin
      huila_tm_tb.fail($sformatf("flow %0d waited behind %0d departures on port %0d, more than %0d", flow, departures_before, port, limit));
    end
  endtask

  function automatic int increment(input int length, input int deficit, input int weight);
    int value_scaled;
    value_scaled = ((length + 16 * (deficit >> 4)) * (weight + 1)) >> 4;
    return value_scaled > 65535 ? 65535 : value_scaled;
  endfunction

  // A shaper with a 1,000-byte burst and no refill: a 1,500-byte packet of
  // the idle flow leaves a 500-byte deficit in its first tag, and a 100-byte
  // packet behind it leaves 100 bytes in the schedule word.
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
    huila_tm_tb.common.wait_verdicts(200);
    deficit = huila_tm_tb.model.last_deficit[SHAPED];
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
    if (deficit != 100 || value[19:8] != 12'(deficit >> 4)) begin
      huila_tm_tb.fail($sformatf("shaped flow: deficit field %0d, expected %0d for a %0d-byte deficit", value[19:8], deficit >> 4, deficit));
    end
    huila_tm_tb.settings.hold_departures(1'b0);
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

  task automatic run();
    longint virtual_estimate;
    int     low;
    int     high;
    int     heavy;
    int     light;
    int     end_of_share;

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

    // the busy flows carry V of port 0 round the wrap
    huila_tm_tb.egress0.record = 1'b1;
    huila_tm_tb.egress1.record = 1'b1;
    huila_tm_tb.egress2.record = 1'b1;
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
    for (int k = 0; k < 12; k++) begin
      for (int f = 0; f < 3; f++) begin
        huila_tm_tb.source.send(PORT2_FIRST + f, LENGTH, 2, 2, 0);
      end
    end

    // V of port 0 grows by one increment a round of the busy flows
    virtual_estimate = INCREMENT;
    while (virtual_estimate + INCREMENT * huila_tm_tb.egress0.departures / BUSY < RETURN_A_AT && huila_tm_tb.buffer.busy_flows_on(0) > 0) begin
      @(posedge huila_tm_tb.clk);
    end
    for (int k = 0; k < RETURN_PACKETS; k++) begin
      huila_tm_tb.source.send(FLOW_A, LENGTH, 0, 0, 0);
    end
    flows_zero.push_back(FLOW_A);
    time_to_depart(0, FLOW_A, BUSY + 4);
    virtual_estimate = INCREMENT + INCREMENT * huila_tm_tb.egress0.departures / BUSY;

    // the mover comes back on port 2
    for (int k = 0; k < 3; k++) begin
      huila_tm_tb.source.send(MOVER, LENGTH, 0, 2, 0);
    end
    flows_two.push_back(MOVER);
    time_to_depart(2, MOVER, 3 + 4);

    begin
      longint counted;
      counted = huila_tm_tb.egress0.departures;
      while (virtual_estimate + INCREMENT * (huila_tm_tb.egress0.departures - counted) / (BUSY + 1) < RETURN_B_AT && huila_tm_tb.buffer.busy_flows_on(0) > 0) begin
        @(posedge huila_tm_tb.clk);
      end
    end
    for (int k = 0; k < RETURN_PACKETS; k++) begin
      huila_tm_tb.source.send(FLOW_B, LENGTH, 0, 0, 0);
    end
    flows_zero.push_back(FLOW_B);
    time_to_depart(0, FLOW_B, BUSY + 5);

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

    huila_tm_tb.common.wait_drained(20000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.MISMATCH, 32'(huila_tm_tb.buffer.port_mismatches + huila_tm_tb.buffer.class_mismatches), 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * NAMER_CLASS), 32'h0, 32'hfff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.CLASS_STATE + 16'(4 * OTHER_CLASS), 32'h0, 32'hfff);

    // departure order
    check_rounds(0, flows_zero);
    check_rounds(2, flows_two);

    // weight 0 gets twice the departures of weight 1 while all are backlogged
    end_of_share = huila_tm_tb.egress1.log.size() / 3;
    heavy = 0;
    light = 0;
    foreach (huila_tm_tb.egress1.log[i]) begin
      if (i < end_of_share) begin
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
  endtask

endmodule
