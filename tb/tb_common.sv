module tb_common;

  localparam int CALIBRATION_FLOW = 1023;
  localparam int CALIBRATION_PROFILE = 3;
  localparam int CALIBRATION_ARRIVALS = 600;

  // The partitions see rst_n high from edge 4 after the release and register
  // it, so the stamp counter is 0 in the cycle after edge 4 and reads n in
  // cycle 4 of an arrival taken at edge n, which the bench numbers
  // release + n - 1.
  localparam int COUNTER_START = 3;

  longint reset_asserted_at;
  longint reset_released_at;
  longint accepted_at_reset;

  initial begin
    reset_asserted_at = 0;
    reset_released_at = 0;
    accepted_at_reset = 0;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge huila_tm_tb.clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge huila_tm_tb.apb_clk);
  endtask

  // every expectation that a core reset or a BIST flush discards
  function automatic void forget_scheduling(input longint counter_start, input logic phase_known);
    huila_tm_tb.buffer.clear();
    huila_tm_tb.model.restart(counter_start, phase_known);
    huila_tm_tb.egress0.forget();
    huila_tm_tb.egress1.forget();
    huila_tm_tb.egress2.forget();
    huila_tm_tb.egress3.forget();
  endfunction

  // arr_ready rises when the SRAM clear after a reset has ended
  task automatic wait_ready(input int limit);
    longint start;
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.arr_ready !== 1'b1) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > limit) begin
        huila_tm_tb.fail($sformatf("arr_ready still low %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // both resets from power-up, then the stamp calibration
  task automatic power_up();
    huila_tm_tb.monitors_on = 1'b0;
    huila_tm_tb.rst_n = 1'b0;
    huila_tm_tb.apb_rst_n = 1'b0;
    apb_cycles(4);
    cycles(8);
    #(huila_tm_tb.period_ns / 4.0);
    huila_tm_tb.apb_rst_n = 1'b1;
    huila_tm_tb.rst_n = 1'b1;
    fakeregfile_reset::released = 1'b1;
    reset_released_at = huila_tm_tb.cycle;
    accepted_at_reset = huila_tm_tb.source.accepted;
    huila_tm_tb.settings.reset_tables();
    forget_scheduling(reset_released_at + COUNTER_START, 1'b1);
    huila_tm_tb.monitors_on = 1'b1;
    wait_ready(2000);

    // the apb side sees the clear end three apb edges later
    apb_cycles(4);
  endtask

  // Core reset alone, asserted and released away from the clock edges. The
  // edge that follows either change reads cycle equal to the recorded value.
  task automatic core_reset_pulse(input int length);
    #(huila_tm_tb.period_ns / 3.0);
    huila_tm_tb.rst_n = 1'b0;
    reset_asserted_at = huila_tm_tb.cycle;
    huila_tm_tb.monitors_on = 1'b0;
    cycles(length);
    #(huila_tm_tb.period_ns / 4.0);
    huila_tm_tb.rst_n = 1'b1;
    reset_released_at = huila_tm_tb.cycle;
    accepted_at_reset = huila_tm_tb.source.accepted;
    huila_tm_tb.settings.reset_tables();
    forget_scheduling(reset_released_at + COUNTER_START, 1'b1);
    huila_tm_tb.monitors_on = 1'b1;
  endtask

  // apb reset alone, asserted between apb edges
  task automatic apb_reset_pulse(input int length);
    #(huila_tm_tb.apb_period_ns / 3.0);
    huila_tm_tb.apb_rst_n = 1'b0;
    apb_cycles(length);
    #(huila_tm_tb.apb_period_ns / 4.0);
    huila_tm_tb.apb_rst_n = 1'b1;
  endtask

  // A profile of one unit per stamp and a one-unit bucket passes exactly one
  // 4-byte packet per stamp: in a stream of one arrival per cycle the first
  // green after the initial one marks the arrival whose cycle 4 starts a
  // stamp. After a reset the phase must be the one that follows from the
  // pins, and after a BIST run, whose flush the pins do not show, the
  // measured phase is taken.
  task automatic calibrate_stamp();
    longint greens[$];
    longint base;
    longint estimate;
    int     reds;

    huila_tm_tb.settings.policer(CALIBRATION_PROFILE, 1, 0, 1, 0);
    huila_tm_tb.settings.flow(CALIBRATION_FLOW, CALIBRATION_PROFILE, 0, 15);
    huila_tm_tb.model.trace_log.delete();
    huila_tm_tb.model.unchecked[CALIBRATION_FLOW] = 1'b1;
    huila_tm_tb.model.traced[CALIBRATION_FLOW] = 1'b1;
    for (int i = 0; i < CALIBRATION_ARRIVALS; i++) begin
      huila_tm_tb.source.send(CALIBRATION_FLOW, 4, 15, 3, 0);
    end
    wait_verdicts(4 * CALIBRATION_ARRIVALS);

    reds = 0;
    foreach (huila_tm_tb.model.trace_log[i]) begin
      if (huila_tm_tb.model.trace_log[i].color == 0) begin
        if (i > 0) begin
          greens.push_back(huila_tm_tb.model.trace_log[i].accepted_at);
        end
      end else if (huila_tm_tb.model.trace_log[i].color == 2) begin
        reds++;
      end
    end
    if (huila_tm_tb.model.trace_log.size() != CALIBRATION_ARRIVALS || huila_tm_tb.model.trace_log[0].color != 0) begin
      huila_tm_tb.fail("stamp calibration: the first packet of a full bucket is not green");
    end else if (greens.size() < 2 || greens[1] - greens[0] != 256 || reds != CALIBRATION_ARRIVALS - 1 - greens.size()) begin
      huila_tm_tb.fail($sformatf("stamp calibration: %0d refills seen in %0d arrivals, not one every 256 cycles", greens.size(), CALIBRATION_ARRIVALS));
    end else begin
      estimate = huila_tm_tb.model.counter_base;
      base = greens[0] + huila_tm_tb.model.STAMP_CYCLE;
      while (base - estimate > 128) begin
        base -= 256;
      end
      while (estimate - base > 128) begin
        base += 256;
      end
      if (huila_tm_tb.model.phase_known()) begin
        $display("stamp counter base %0d, %0d from the reset release", base, estimate);
        if (base != estimate) begin
          huila_tm_tb.fail($sformatf("stamp counter base %0d, the reset release gives %0d", base, estimate));
        end
      end else begin
        $display("stamp counter base %0d, measured after a flush", base);
      end
      huila_tm_tb.model.calibrate(base);
    end
    huila_tm_tb.model.unchecked[CALIBRATION_FLOW] = 1'b0;
    huila_tm_tb.model.traced[CALIBRATION_FLOW] = 1'b0;
    huila_tm_tb.model.trace_log.delete();
    huila_tm_tb.settings.flow(CALIBRATION_FLOW, 0, 0, 15);
  endtask

  task automatic wait_verdicts(input int limit);
    longint start;
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.source.outstanding() > 0 || huila_tm_tb.model.pending() > 0) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > limit) begin
        huila_tm_tb.fail($sformatf("verdicts still owed after %0d cycles: %0d arrivals waiting, %0d unanswered", limit, huila_tm_tb.source.outstanding(), huila_tm_tb.model.pending()));
        return;
      end
    end
  endtask

  // CLASS_STATE read against the model's bounds over the access
  task automatic check_class(input int class_id);
    logic [31:0] value;
    int          depth_lowest;
    int          depth_highest;
    int          average_lowest;
    int          average_highest;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.CLASS_STATE + 16'(4 * class_id), value);
    cycles(24);
    if (!huila_tm_tb.model.class_bounds(class_id, huila_tm_tb.apb.setup_cycle, huila_tm_tb.apb.completed_cycle,
                                        depth_lowest, depth_highest, average_lowest, average_highest)) begin
      huila_tm_tb.fail("class state read outside the model's history");
    end else if (value[11:0] < depth_lowest || value[11:0] > depth_highest || value[27:16] < average_lowest || value[27:16] > average_highest) begin
      huila_tm_tb.fail($sformatf("class %0d depth %0d average %0d, model depth %0d to %0d, average %0d to %0d",
                                 class_id, value[11:0], value[27:16], depth_lowest, depth_highest, average_lowest, average_highest));
    end else begin
      $display("class %0d depth %0d (model %0d to %0d), average %0d (model %0d to %0d)",
               class_id, value[11:0], depth_lowest, depth_highest, value[27:16], average_lowest, average_highest);
    end
  endtask

  // departure logs of the egress units, by port
  function automatic void log_start(input int port);
    case (port)
      0: begin
        huila_tm_tb.egress0.log.delete();
        huila_tm_tb.egress0.record = 1'b1;
      end
      1: begin
        huila_tm_tb.egress1.log.delete();
        huila_tm_tb.egress1.record = 1'b1;
      end
      2: begin
        huila_tm_tb.egress2.log.delete();
        huila_tm_tb.egress2.record = 1'b1;
      end
      default: begin
        huila_tm_tb.egress3.log.delete();
        huila_tm_tb.egress3.record = 1'b1;
      end
    endcase
  endfunction

  function automatic int log_size(input int port);
    case (port)
      0: return huila_tm_tb.egress0.log.size();
      1: return huila_tm_tb.egress1.log.size();
      2: return huila_tm_tb.egress2.log.size();
      default: return huila_tm_tb.egress3.log.size();
    endcase
  endfunction

  function automatic int log_flow(input int port, input int index);
    case (port)
      0: return huila_tm_tb.egress0.log[index].flow;
      1: return huila_tm_tb.egress1.log[index].flow;
      2: return huila_tm_tb.egress2.log[index].flow;
      default: return huila_tm_tb.egress3.log[index].flow;
    endcase
  endfunction

  function automatic longint log_at(input int port, input int index);
    case (port)
      0: return huila_tm_tb.egress0.log[index].at;
      1: return huila_tm_tb.egress1.log[index].at;
      2: return huila_tm_tb.egress2.log[index].at;
      default: return huila_tm_tb.egress3.log[index].at;
    endcase
  endfunction

  function automatic longint returns_on(input int port);
    case (port)
      0: return huila_tm_tb.egress0.returns;
      1: return huila_tm_tb.egress1.returns;
      2: return huila_tm_tb.egress2.returns;
      default: return huila_tm_tb.egress3.returns;
    endcase
  endfunction

  function automatic longint last_return_on(input int port);
    case (port)
      0: return huila_tm_tb.egress0.last_return_at;
      1: return huila_tm_tb.egress1.last_return_at;
      2: return huila_tm_tb.egress2.last_return_at;
      default: return huila_tm_tb.egress3.last_return_at;
    endcase
  endfunction

  function automatic longint window_departures(input int port);
    case (port)
      0: return huila_tm_tb.egress0.window_departures;
      1: return huila_tm_tb.egress1.window_departures;
      2: return huila_tm_tb.egress2.window_departures;
      default: return huila_tm_tb.egress3.window_departures;
    endcase
  endfunction

  function automatic int owed_on(input int port);
    case (port)
      0: return huila_tm_tb.egress0.owed_count();
      1: return huila_tm_tb.egress1.owed_count();
      2: return huila_tm_tb.egress2.owed_count();
      default: return huila_tm_tb.egress3.owed_count();
    endcase
  endfunction

  // two packets of a flow, the first one departed with its return held
  task automatic depart_holding_return(input int port, input int flow, input int first_length, input int second_length);
    huila_tm_tb.return_latency[port] = 0;
    huila_tm_tb.snapshot_at_return[port] = 1'b0;
    huila_tm_tb.hold_returns[port] = 1'b1;
    huila_tm_tb.source.send(flow, first_length, 0, port, 0);
    huila_tm_tb.source.send(flow, second_length, 0, port, 0);
    while (owed_on(port) == 0) begin
      @(posedge huila_tm_tb.clk);
    end
  endtask

  function automatic void inject_stray(input int port, input int flow, input int length);
    case (port)
      0: huila_tm_tb.egress0.inject_stray(flow, length, 1'b0);
      1: huila_tm_tb.egress1.inject_stray(flow, length, 1'b0);
      2: huila_tm_tb.egress2.inject_stray(flow, length, 1'b0);
      default: huila_tm_tb.egress3.inject_stray(flow, length, 1'b0);
    endcase
  endfunction

  function automatic int owed_returns();
    return huila_tm_tb.egress0.owed_count() + huila_tm_tb.egress1.owed_count() + huila_tm_tb.egress2.owed_count() + huila_tm_tb.egress3.owed_count();
  endfunction

  // Single packets of weight 255, each sent once the one before has left,
  // move V of a port by 16 times their length until it reaches the target.
  // V follows the tag V + inc of every one exactly.
  task automatic move_time(input int port, input logic [17:0] target, input int flow);
    logic [31:0] value;
    logic [17:0] start;
    int          needed;
    int          length;
    int          moved;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.VTIME + 16'(4 * port), value);
    start = value[17:0];
    needed = int'(18'(target - start));
    moved = 0;
    huila_tm_tb.settings.flow(flow, 0, 0, 255);
    while (needed >= 16) begin
      length = needed > 65520 ? 4095 : needed / 16;
      huila_tm_tb.source.send(flow, length, 0, port, 0);
      wait_drained(2000);
      needed -= 16 * length;
      moved += 16 * length;
    end
    huila_tm_tb.settings.flow(flow, 0, 0, 0);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.VTIME + 16'(4 * port), 32'(18'(start + 18'(moved))), 32'h3ffff);
  endtask

  // traffic stopped, every verdict out and every admitted packet departed
  task automatic wait_drained(input int limit);
    longint start;
    logic   done;
    start = huila_tm_tb.cycle;
    done = 1'b0;
    while (!done) begin
      @(posedge huila_tm_tb.clk);
      done = huila_tm_tb.source.outstanding() == 0 && huila_tm_tb.model.pending() == 0 && huila_tm_tb.buffer.held() == 0 && owed_returns() == 0;
      if (huila_tm_tb.cycle - start > limit) begin
        huila_tm_tb.fail($sformatf("no drain within %0d cycles: %0d arrivals waiting, %0d verdicts owed, %0d packets held, %0d returns owed",
                                   limit, huila_tm_tb.source.outstanding(), huila_tm_tb.model.pending(), huila_tm_tb.buffer.held(), owed_returns()));
        break;
      end
    end
    cycles(40);
    huila_tm_tb.buffer.check_drained();
  endtask

  // A FLOW_POLICER read refills the flow up to its own stamp, which falls
  // somewhere inside the APB access, so every stamp of the access is tried.
  task automatic read_policer(input int flow, output logic [31:0] value, output int committed,
                              output int excess, output logic matched);
    longint first;
    longint last;
    int     shaper;
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, 32'(flow));
    first = huila_tm_tb.model.stamp(huila_tm_tb.cycle);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.FLOW_POLICER, value);
    last = huila_tm_tb.model.stamp(huila_tm_tb.cycle);
    matched = 1'b0;
    for (longint t = first; t <= last; t++) begin
      huila_tm_tb.model.refilled(flow, t, committed, excess, shaper);
      if (value[14:0] == committed[14:0] && value[30:16] == excess[14:0]) begin
        matched = 1'b1;
      end
    end
  endtask

endmodule
