module tb_run_latency;

  localparam int FLOW = 7;
  localparam int SECOND_FLOW = 15;
  localparam int FILLER_FIRST = 100;
  localparam int TRAIN = 30;

  // Lengths that cross the 4-byte charge unit and the bucket sizes. With
  // +zero_length the 4-byte packet becomes a zero-length one, which the
  // head-length returns cannot report behind another packet.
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
        huila_tm_tb.source.send(flow, length_of(i + seed), 1, 0, 0);
        for (int g = 0; g < gap; g++) begin
          huila_tm_tb.source.send(FILLER_FIRST + (i * 7 + g) % 64, 64 + 16 * g, 2, 1 + g % 3, 0);
        end
      end else begin
        huila_tm_tb.source.send(flow, length_of(i + seed), 1, 0, i == 0 ? 0 : gap);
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
      huila_tm_tb.source.send(FLOW, 1000, 1, 0, 0);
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

    huila_tm_tb.common.wait_drained(5000);

    // a zero-length packet of an idle flow is green and departs alone
    huila_tm_tb.source.send(FLOW + 1, 0, 1, 2, 0);
    huila_tm_tb.common.wait_drained(500);
  endtask

endmodule
