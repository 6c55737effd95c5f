module tb_run_refill_wrap;

  // Profile 1 refills 8 units every 64 stamps (16,384 cycles) into 4-unit
  // buckets, profile 2 one unit a stamp into a 4-unit committed bucket. The
  // model checks every color, before and after the idle time.
  localparam int SLOW_FLOW = 77;
  localparam int FAST_FLOW = 78;
  localparam int LENGTH = 16;

  // The flows come back 257 stamps after their last packet. The refill
  // time has wrapped once, so without the refresh profile 2 would see one
  // stamp elapsed instead of 257, and profile 1 (masked to 64 stamps) mostly
  // none instead of four steps.
  localparam int AWAY = 257;

  // Flows 512 to 543 lie at consecutive refresh indices, so the sweep visits
  // them one after another over several stamp boundaries. Each is emptied
  // before the idle time and refills one unit a stamp into a bucket that
  // stays below its burst, so every refresh must add exactly the stamps
  // elapsed up to the stamp that it writes.
  localparam int SWEPT_FIRST = 512;
  localparam int SWEPT = 32;
  localparam int SWEPT_PROFILE = 3;
  localparam int SWEPT_BURST = 4000;

  logic [31:0] value;

  task automatic check_swept();
    int     committed;
    int     excess;
    int     wrong;
    logic   matched;
    wrong = 0;
    for (int f = SWEPT_FIRST; f < SWEPT_FIRST + SWEPT; f++) begin
      huila_tm_tb.common.read_policer(f, value, committed, excess, matched);
      if (!matched) begin
        wrong++;
        huila_tm_tb.fail($sformatf("FLOW_POLICER of flow %0d reads %0d and %0d after the idle time, model %0d and %0d", f, value[14:0], value[30:16], committed, excess));
      end
    end
    $display("refreshed flows: %0d of %0d read as the model refills them", SWEPT - wrong, SWEPT);
  endtask

  task automatic three(input int flow, input int port);
    for (int i = 0; i < 3; i++) begin
      huila_tm_tb.source.send(flow, LENGTH, 0, port, 0);
    end
  endtask

  task automatic run();
    huila_tm_tb.common.power_up();
    huila_tm_tb.common.calibrate_stamp();
    huila_tm_tb.settings.policer(1, 8, 6, 4, 4);
    huila_tm_tb.settings.policer(2, 1, 0, 4, 0);
    huila_tm_tb.settings.flow(SLOW_FLOW, 1, 0, 15);
    huila_tm_tb.settings.flow(FAST_FLOW, 2, 0, 15);
    huila_tm_tb.settings.policer(SWEPT_PROFILE, 1, 0, SWEPT_BURST, 0);
    for (int f = SWEPT_FIRST; f < SWEPT_FIRST + SWEPT; f++) begin
      huila_tm_tb.settings.flow(f, SWEPT_PROFILE, 0, 15);
    end

    // empty both flows' buckets
    three(SLOW_FLOW, 0);
    huila_tm_tb.source.send(FAST_FLOW, LENGTH, 0, 1, 0);
    huila_tm_tb.source.send(FAST_FLOW, 4, 0, 1, 0);
    huila_tm_tb.source.send(FAST_FLOW, LENGTH, 0, 1, 0);
    for (int f = SWEPT_FIRST; f < SWEPT_FIRST + SWEPT; f++) begin
      huila_tm_tb.source.send(f, 4 * SWEPT_BURST, 0, f % 4, 0);
    end
    huila_tm_tb.common.wait_drained(2000);

    // idle past the wrap while other flows keep the metering macros busy
    for (int i = 0; i < 2000; i++) begin
      huila_tm_tb.source.send(300 + i % 64, 64 + i % 700, 1, i % 4, 30);
    end
    while (huila_tm_tb.model.stamp(huila_tm_tb.cycle) < huila_tm_tb.model.refilled_at[FAST_FLOW] + AWAY) begin
      huila_tm_tb.common.cycles(64);
    end
    huila_tm_tb.common.wait_drained(5000);

    // full again, by the register and by the colors
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, SLOW_FLOW);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_POLICER, 32'h0004_0004, 32'hffff_ffff);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, FAST_FLOW);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_POLICER, 32'h0000_0004, 32'hffff_ffff);
    three(SLOW_FLOW, 0);
    huila_tm_tb.source.send(FAST_FLOW, LENGTH, 0, 1, 0);
    huila_tm_tb.source.send(FAST_FLOW, 4, 0, 1, 0);
    huila_tm_tb.source.send(FAST_FLOW, LENGTH, 0, 1, 0);
    huila_tm_tb.common.wait_drained(1000);
    check_swept();
  endtask

endmodule
