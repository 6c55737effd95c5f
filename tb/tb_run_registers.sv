module tb_run_registers;

  localparam int RACE_FLOW = 300;
  localparam int RACE_PORT = 2;

  // Window reads of a flow's word against that flow's first admit, the
  // arrival moved by one cycle against the access in each trial, so that
  // one trial meets the admit's write to the word.
  localparam int WINDOW_FLOW = 600;
  localparam int WINDOW_PORT = 1;
  localparam int WINDOW_TRIALS = 24;

  // Settings writes while a congested bank holds admits back. The written
  // flow and the flows that congest the bank all map to bank 0. The valve
  // then lets one arrival through in four cycles, so three cycles of
  // arr_ready low in a row mark it, where a settings access or refresh
  // takes one.
  localparam int CONGESTED_FLOW = 36;
  localparam int CONGESTED_TRIALS = 8;
  localparam int CONGESTION_CYCLES = 3;

  // Stray returns on an empty ring, three in a row on one port, each
  // trial one cycle later against a STATUS read. The flow partition is not
  // idle while a return stands in its input register, so some trial must
  // read IDLE bit 12 low.
  localparam int STRAY_FLOW = 1000;
  localparam int STRAY_BURST = 3;
  localparam int STRAY_TRIALS = 40;

  // Strays on all four ports at once, with no departure owed, until the
  // top's counter has passed its ceiling.
  localparam int SATURATION_STRAYS = 16500;

  typedef struct {
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_t;

  logic [31:0] value;
  register_t   resets[$];

  // arr_ready low runs at the pins while the source offers arrivals
  int     low_run;
  longint congestion_first[$];
  longint congestion_last[$];

  always @(posedge huila_tm_tb.clk) begin
    if (huila_tm_tb.monitors_on && !huila_tm_tb.arr_ready && huila_tm_tb.source.outstanding() > 0) begin
      low_run++;
      if (low_run == CONGESTION_CYCLES) begin
        congestion_first.push_back(huila_tm_tb.cycle - CONGESTION_CYCLES + 1);
        congestion_last.push_back(huila_tm_tb.cycle);
      end else if (low_run > CONGESTION_CYCLES) begin
        congestion_last[$] = huila_tm_tb.cycle;
      end
    end else begin
      low_run = 0;
    end
  end

  function automatic void expect_reset(input logic [15:0] address, input logic [31:0] reset_value, input logic [31:0] mask);
    register_t item;
    item.address = address;
    item.value = reset_value;
    item.mask = mask;
    resets.push_back(item);
  endfunction

  task automatic check_error(input logic write, input logic [15:0] address);
    huila_tm_tb.apb.access(write, address, 32'hffff_ffff);
    if (!huila_tm_tb.apb.last_error) begin
      huila_tm_tb.fail($sformatf("%s of 0x%04h completed without pslverr", write ? "write" : "read", address));
    end else if (!write && huila_tm_tb.apb.last_rdata != 32'h0) begin
      huila_tm_tb.fail($sformatf("read of 0x%04h with pslverr returned 0x%08h, not zero", address, huila_tm_tb.apb.last_rdata));
    end
  endtask

  // a written pattern reads back under the register's mask
  task automatic check_write(input logic [15:0] address, input logic [31:0] pattern, input logic [31:0] mask);
    logic [31:0] previous_value;
    huila_tm_tb.apb.read_ok(address, previous_value);
    huila_tm_tb.apb.write_ok(address, pattern);
    huila_tm_tb.apb.read_expect(address, pattern & mask, 32'hffff_ffff);
    huila_tm_tb.apb.write_ok(address, previous_value);
  endtask

  task automatic reset_values();
    for (int p = 0; p < 4; p++) begin
      expect_reset(huila_tm_tb.settings.POLICER_RATE + 16'(8 * p), 32'h0000_03ff, 32'hffff_ffff);
      expect_reset(huila_tm_tb.settings.POLICER_BURST + 16'(8 * p), 32'h7fff_7fff, 32'hffff_ffff);
      expect_reset(huila_tm_tb.settings.SHAPER + 16'(4 * p), 32'h3fff_0fff, 32'hffff_ffff);
      expect_reset(huila_tm_tb.settings.VTIME + 16'(4 * p), 32'h0, 32'hffff_ffff);
    end
    for (int c = 0; c < 16; c++) begin
      expect_reset(huila_tm_tb.settings.WRED + 16'(4 * c), 32'h0000_ffff, 32'hffff_ffff);
      expect_reset(huila_tm_tb.settings.CLASS_STATE + 16'(4 * c), 32'h0, 32'hffff_ffff);
    end
    expect_reset(huila_tm_tb.settings.ID, 32'h4854_0100, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.STATUS, 32'h0000_1f00, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.CONTROL, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.BIST_START, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.BIST_CYCLES, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.BIST_FAIL0, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.BIST_FAIL1, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.ARRIVALS, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.DEPARTURES, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.RETURNS, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.STRAY_RETURNS, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.FLOW_SELECT, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.FLOW_SETTINGS, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.FLOW_POLICER, 32'h7fff_7fff, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.FLOW_SHAPER, 32'h0000_3fff, 32'hff00_ffff);
    expect_reset(huila_tm_tb.settings.STRAY, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.MISMATCH, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.OCCUPANCY, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.WORD_SELECT, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.WORD_LOW, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.WORD_HIGH, 32'h0, 32'hffff_ffff);
    expect_reset(huila_tm_tb.settings.WORD_STATE, 32'h0, 32'hffff_ffff);
    foreach (resets[i]) begin
      huila_tm_tb.apb.read_expect(resets[i].address, resets[i].value, resets[i].mask);
    end
  endtask

  task automatic read_write();
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];

    // Writable fields, all ones and a mixed pattern. Exponents run from 0
    // to 6, so the patterns leave the exponents' low bit clear.
    for (int p = 0; p < 4; p++) begin
      check_write(huila_tm_tb.settings.POLICER_RATE + 16'(8 * p), 32'hfffe_ffff, 32'h0007_03ff);
      check_write(huila_tm_tb.settings.POLICER_RATE + 16'(8 * p), 32'h5a5a_a5a5, 32'h0007_03ff);
      check_write(huila_tm_tb.settings.POLICER_BURST + 16'(8 * p), 32'hffff_ffff, 32'h7fff_7fff);
      check_write(huila_tm_tb.settings.POLICER_BURST + 16'(8 * p), 32'ha5a5_5a5a, 32'h7fff_7fff);
      check_write(huila_tm_tb.settings.SHAPER + 16'(4 * p), 32'hffff_efff, 32'h3fff_7fff);
      check_write(huila_tm_tb.settings.SHAPER + 16'(4 * p), 32'h5a5a_a5a5, 32'h3fff_7fff);
    end
    for (int c = 0; c < 16; c++) begin
      check_write(huila_tm_tb.settings.WRED + 16'(4 * c), 32'hffff_ffff, 32'h07ff_ffff);
      check_write(huila_tm_tb.settings.WRED + 16'(4 * c), 32'ha5a5_5a5a ^ 32'(c), 32'h07ff_ffff);
    end
    check_write(huila_tm_tb.settings.FLOW_SELECT, 32'hffff_ffff, 32'h0000_03ff);
    check_write(huila_tm_tb.settings.WORD_SELECT, 32'hffff_ffff, 32'h0000_03ff);
    check_write(huila_tm_tb.settings.WORD_SELECT, 32'h0000_0155, 32'h0000_03ff);

    // read-only registers refuse writes and keep their value
    read_only = '{huila_tm_tb.settings.ID, huila_tm_tb.settings.STATUS, huila_tm_tb.settings.BIST_CYCLES,
                  huila_tm_tb.settings.BIST_FAIL0, huila_tm_tb.settings.BIST_FAIL1, huila_tm_tb.settings.CLASS_STATE,
                  huila_tm_tb.settings.CLASS_STATE + 16'h3c, huila_tm_tb.settings.FLOW_POLICER, huila_tm_tb.settings.FLOW_SHAPER,
                  huila_tm_tb.settings.VTIME, huila_tm_tb.settings.VTIME + 16'hc, huila_tm_tb.settings.STRAY,
                  huila_tm_tb.settings.MISMATCH, huila_tm_tb.settings.OCCUPANCY, huila_tm_tb.settings.WORD_LOW,
                  huila_tm_tb.settings.WORD_HIGH, huila_tm_tb.settings.WORD_STATE};
    foreach (read_only[i]) begin
      check_error(1'b1, read_only[i]);
    end
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.ID, 32'h4854_0100, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_POLICER, 32'h7fff_7fff, 32'hffff_ffff);

    // holes in the map, the end of the space and unaligned addresses
    unmapped = '{16'h000c, 16'h0030, 16'h00fc, 16'h0120, 16'h013c, 16'h0150, 16'h01fc, 16'h0240, 16'h027c,
                 16'h02c0, 16'h02fc, 16'h0310, 16'h0400, 16'h07fc, 16'h081c, 16'h0830, 16'h0ffc, 16'h1000,
                 16'h8000, 16'hfffc, 16'h0002, 16'h0101, 16'h0803};
    foreach (unmapped[i]) begin
      check_error(1'b0, unmapped[i]);
      check_error(1'b1, unmapped[i]);
    end
  endtask

  // stop and hold controls
  task automatic controls();
    longint last;
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.CONTROL, 32'h1);
    huila_tm_tb.common.cycles(10);
    huila_tm_tb.quiet_arrivals = 1'b1;
    for (int i = 0; i < 8; i++) begin
      huila_tm_tb.source.send(500 + i, 100, 0, i % 4, 0);
    end
    huila_tm_tb.common.cycles(200);
    huila_tm_tb.quiet_arrivals = 1'b0;
    if (huila_tm_tb.source.outstanding() != 8) begin
      huila_tm_tb.fail("arrivals taken with STOP_ARRIVALS set");
    end
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.CONTROL, 32'h2);
    huila_tm_tb.common.wait_verdicts(500);

    // look-ups started before the hold still depart
    huila_tm_tb.common.cycles(60);
    last = huila_tm_tb.buffer.departed;
    huila_tm_tb.quiet_departures = 1'b1;
    huila_tm_tb.common.cycles(300);
    huila_tm_tb.quiet_departures = 1'b0;
    if (huila_tm_tb.buffer.departed != last) begin
      huila_tm_tb.fail("departures with HOLD_DEPARTURES set");
    end
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.CONTROL, 32'h0);
    huila_tm_tb.common.wait_drained(2000);
  endtask

  // counters against the bench's own counts, then cleared by a write
  task automatic counters();
    longint returns;
    returns = huila_tm_tb.egress0.returns + huila_tm_tb.egress1.returns + huila_tm_tb.egress2.returns + huila_tm_tb.egress3.returns;
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.ARRIVALS, 32'(huila_tm_tb.source.accepted), 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.DEPARTURES, 32'(huila_tm_tb.buffer.departed), 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.RETURNS, 32'(returns), 32'hffff_ffff);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.ARRIVALS, 32'h0);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.DEPARTURES, 32'h0);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.RETURNS, 32'h0);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.ARRIVALS, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.DEPARTURES, 32'h0, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.RETURNS, 32'h0, 32'hffff_ffff);
  endtask

  // settings window: read back, bucket reads against the model
  task automatic settings_window();
    longint first;
    longint last;
    int     committed;
    int     excess;
    int     shaper;
    logic   matched;

    huila_tm_tb.settings.policer(1, 20, 2, 600, 300);
    huila_tm_tb.settings.shaper(1, 100, 1, 5000);
    for (int f = 40; f < 48; f++) begin
      huila_tm_tb.settings.flow(f, f % 2, f % 2, 16 + f);
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_SETTINGS, huila_tm_tb.settings.settings_word(f % 2, f % 2, 16 + f), 32'hffff_ffff);
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(f));
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_LOW, 32'(16 + f), 32'h0000_00ff);
    end
    for (int i = 0; i < 40; i++) begin
      huila_tm_tb.source.send(40 + i % 8, 300 + 11 * i, 0, i % 4, i % 3);
    end
    huila_tm_tb.common.wait_verdicts(1000);

    // the read refills up to its own stamp, somewhere inside the access
    for (int f = 40; f < 48; f += 3) begin
      huila_tm_tb.common.read_policer(f, value, committed, excess, matched);
      if (!matched) begin
        huila_tm_tb.fail($sformatf("FLOW_POLICER of flow %0d reads %0d and %0d, model %0d and %0d", f, value[14:0], value[30:16], committed, excess));
      end
      first = huila_tm_tb.model.stamp(huila_tm_tb.cycle);
      huila_tm_tb.apb.read_ok(huila_tm_tb.settings.FLOW_SHAPER, value);
      last = huila_tm_tb.model.stamp(huila_tm_tb.cycle);
      matched = 1'b0;
      for (longint t = first; t <= last; t++) begin
        huila_tm_tb.model.refilled(f, t, committed, excess, shaper);
        if (value[13:0] == shaper[13:0] && value[23:16] == t[7:0]) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        huila_tm_tb.fail($sformatf("FLOW_SHAPER of flow %0d reads %0d at stamp %0d, model %0d", f, value[13:0], value[23:16], shaper));
      end
    end
    huila_tm_tb.common.wait_drained(3000);
  endtask

  // A settings write races a stream of one arrival per cycle of its flow.
  // The new profile has a two-unit bucket and no refill, so every packet
  // after the write is red and the switch must show in the verdicts.
  task automatic race();
    int     switched;
    int     greens_after;
    logic   seen_red;
    longint setup_at;
    longint completed_at;

    huila_tm_tb.settings.policer(2, 0, 0, 2, 0);
    huila_tm_tb.settings.flow(RACE_FLOW, 0, 0, 15);
    huila_tm_tb.model.trace_log.delete();
    huila_tm_tb.model.unchecked[RACE_FLOW] = 1'b1;
    huila_tm_tb.model.traced[RACE_FLOW] = 1'b1;
    for (int i = 0; i < 400; i++) begin
      huila_tm_tb.source.send(RACE_FLOW, 64, 0, RACE_PORT, 0);
    end
    huila_tm_tb.common.cycles(100);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, 32'(RACE_FLOW));
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SETTINGS, huila_tm_tb.settings.settings_word(2, 0, 40));
    setup_at = huila_tm_tb.apb.setup_cycle;
    completed_at = huila_tm_tb.apb.completed_cycle;
    huila_tm_tb.common.wait_verdicts(2000);
    huila_tm_tb.model.settings_written(RACE_FLOW, 2, 0);
    huila_tm_tb.model.unchecked[RACE_FLOW] = 1'b0;
    huila_tm_tb.model.traced[RACE_FLOW] = 1'b0;

    switched = -1;
    seen_red = 1'b0;
    greens_after = 0;
    foreach (huila_tm_tb.model.trace_log[i]) begin
      if (huila_tm_tb.model.trace_log[i].color == 2) begin
        if (!seen_red) begin
          switched = i;
        end
        seen_red = 1'b1;
        if (huila_tm_tb.model.trace_log[i].seen_at < setup_at) begin
          huila_tm_tb.fail($sformatf("arrival with its verdict in cycle %0d, before the settings write began in cycle %0d, used the new settings", huila_tm_tb.model.trace_log[i].seen_at, setup_at));
        end
      end else begin
        if (seen_red) begin
          greens_after++;
        end
        if (huila_tm_tb.model.trace_log[i].accepted_at > completed_at) begin
          huila_tm_tb.fail($sformatf("arrival taken in cycle %0d, after the settings write completed in cycle %0d, used the old settings", huila_tm_tb.model.trace_log[i].accepted_at, completed_at));
        end
      end
    end
    $display("settings write from cycle %0d to %0d took effect at arrival %0d of %0d", setup_at, completed_at, switched, huila_tm_tb.model.trace_log.size());
    if (switched < 0 || greens_after != 0) begin
      huila_tm_tb.fail($sformatf("settings write racing arrivals: first red at %0d, %0d greens after it", switched, greens_after));
    end
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.FLOW_SETTINGS, huila_tm_tb.settings.settings_word(2, 0, 40), 32'hffff_ffff);

    // one flow alone departs once a loop of 23 cycles
    huila_tm_tb.common.wait_drained(12000);

    // the schedule side's copy of the weight followed
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(RACE_FLOW));
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_LOW, 32'd40, 32'h0000_00ff);
  endtask

  // The read returns the idle word or the queued one, never a mixture.
  task automatic window_race();
    logic [31:0] queued;
    int          flow;
    int          length;
    int          earlier;
    int          later;
    huila_tm_tb.settings.hold_departures(1'b1);
    earlier = 0;
    later = 0;
    for (int k = 0; k < WINDOW_TRIALS; k++) begin
      flow = WINDOW_FLOW + k;
      length = 100 + k;
      queued = {4'(length), 4'h0, 2'(WINDOW_PORT), 2'b01, 20'h0};
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(flow));
      fork
        huila_tm_tb.apb.read_ok(huila_tm_tb.settings.WORD_LOW, value);
        begin
          @(posedge huila_tm_tb.apb_psel);
          huila_tm_tb.common.cycles(k);
          huila_tm_tb.source.send(flow, length, 0, WINDOW_PORT, 0);
        end
      join
      if (value == 32'h0) begin
        earlier++;
      end else if (value == queued) begin
        later++;
      end else begin
        huila_tm_tb.fail($sformatf("WORD_LOW of flow %0d read 0x%08h during its admit, the word is 0 before and 0x%08h after", flow, value, queued));
      end
    end
    $display("window reads during admits: %0d before the write, %0d after", earlier, later);
    if (earlier == 0 || later == 0) begin
      huila_tm_tb.fail("window reads never passed an admit, so the run misses its case");
    end
    huila_tm_tb.settings.hold_departures(1'b0);
    huila_tm_tb.common.wait_drained(3000);
  endtask

  // The specification leaves a settings write's timing free while admits are
  // held back, so each trial judges only the order of the new settings
  // against the flow's own arrivals, and the weight that the schedule side
  // keeps. Idle flows of bank 0 arrive in every cycle but one in four, which
  // carries the written flow, so that admits keep the bank's look-ups waiting.
  task automatic congested_write();
    int     others[$];
    int     policer;
    int     switched;
    int     flips;
    int     overlapped;
    logic   now_new;
    longint setup_at;
    longint completed_at;

    // flows below 512 of bank 0, clear of the flows that window_race expects idle
    for (int f = 0; f < 512; f++) begin
      if (((f & 7) ^ ((f >> 3) & 7) ^ ((f >> 6) & 7)) == 0 && f != CONGESTED_FLOW) begin
        others.push_back(f);
      end
    end
    huila_tm_tb.settings.policer(2, 0, 0, 2, 0);
    huila_tm_tb.settings.flow(CONGESTED_FLOW, 0, 0, 15);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, 32'(CONGESTED_FLOW));
    congestion_first.delete();
    congestion_last.delete();
    policer = 0;
    overlapped = 0;

    for (int k = 0; k < CONGESTED_TRIALS; k++) begin
      huila_tm_tb.model.trace_log.delete();
      huila_tm_tb.model.unchecked[CONGESTED_FLOW] = 1'b1;
      huila_tm_tb.model.traced[CONGESTED_FLOW] = 1'b1;
      for (int i = 0; i < 240; i++) begin
        if (i % 4 == 0) begin
          huila_tm_tb.source.send(CONGESTED_FLOW, 64, 0, 0, 0);
        end else begin
          huila_tm_tb.source.send(others[(60 * k + i) % others.size()], 64, 0, i % 4, 0);
        end
      end
      huila_tm_tb.common.cycles(40 + 5 * k);

      // The bank holds admits back in short runs whose place the valve
      // decides, so the write starts once arr_ready falls, to meet one.
      for (int t = 0; t < 80 && (huila_tm_tb.arr_ready || huila_tm_tb.source.outstanding() == 0); t++) begin
        @(posedge huila_tm_tb.clk);
      end
      policer = 2 - policer;
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SETTINGS, huila_tm_tb.settings.settings_word(policer, 0, 40 + k));
      setup_at = huila_tm_tb.apb.setup_cycle;
      completed_at = huila_tm_tb.apb.completed_cycle;
      huila_tm_tb.common.wait_verdicts(3000);
      huila_tm_tb.model.settings_written(CONGESTED_FLOW, policer, 0);
      huila_tm_tb.model.unchecked[CONGESTED_FLOW] = 1'b0;
      huila_tm_tb.model.traced[CONGESTED_FLOW] = 1'b0;

      // profile 2 turns every packet red and profile 0 keeps them green
      switched = -1;
      flips = 0;
      foreach (huila_tm_tb.model.trace_log[i]) begin
        now_new = (huila_tm_tb.model.trace_log[i].color == 2) == (policer == 2);
        if (now_new && switched < 0) begin
          switched = i;
        end
        if (i > 0 && (huila_tm_tb.model.trace_log[i].color == 2) != (huila_tm_tb.model.trace_log[i-1].color == 2)) begin
          flips++;
        end
        if (now_new && huila_tm_tb.model.trace_log[i].seen_at < setup_at) begin
          huila_tm_tb.fail($sformatf("congested bank: arrival with its verdict in cycle %0d, before the settings write began in cycle %0d, used the new settings", huila_tm_tb.model.trace_log[i].seen_at, setup_at));
        end
        if (!now_new && huila_tm_tb.model.trace_log[i].accepted_at > completed_at) begin
          huila_tm_tb.fail($sformatf("congested bank: arrival taken in cycle %0d, after the settings write completed in cycle %0d, used the old settings", huila_tm_tb.model.trace_log[i].accepted_at, completed_at));
        end
      end
      if (switched <= 0 || flips != 1) begin
        huila_tm_tb.fail($sformatf("congested bank: settings write %0d switched at arrival %0d with %0d changes of color", k, switched, flips));
      end
      foreach (congestion_first[i]) begin
        if (congestion_first[i] < completed_at && congestion_last[i] > setup_at) begin
          overlapped++;
          break;
        end
      end
      huila_tm_tb.common.wait_drained(6000);
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.WORD_SELECT, 32'(CONGESTED_FLOW));
      huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WORD_LOW, 32'(40 + k), 32'h0000_00ff);
      huila_tm_tb.apb.write_ok(huila_tm_tb.settings.FLOW_SELECT, 32'(CONGESTED_FLOW));
    end
    $display("congested bank: %0d runs of arr_ready low for %0d cycles or more, %0d of %0d settings writes met one",
             congestion_first.size(), CONGESTION_CYCLES, overlapped, CONGESTED_TRIALS);
    if (overlapped < CONGESTED_TRIALS / 2) begin
      huila_tm_tb.fail($sformatf("only %0d settings writes met a congested bank, so the run misses its case", overlapped));
    end
    huila_tm_tb.settings.flow(CONGESTED_FLOW, 0, 0, 0);
  endtask

  task automatic stray_idle();
    logic [31:0] strays_before;
    logic [31:0] strays_after;
    int          busy_reads;
    int          injected;
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STRAY, strays_before);
    injected = 0;
    for (int p = 0; p < 4; p++) begin
      busy_reads = 0;
      for (int k = 0; k < STRAY_TRIALS; k++) begin
        fork
          huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STATUS, value);
          begin
            @(posedge huila_tm_tb.apb_psel);
            huila_tm_tb.common.cycles(k);
            for (int i = 0; i < STRAY_BURST; i++) begin
              huila_tm_tb.common.inject_stray(p, STRAY_FLOW + p, 64);
            end
          end
        join
        injected += STRAY_BURST;
        while (huila_tm_tb.common.owed_on(p) != 0) begin
          huila_tm_tb.common.cycles(1);
        end
        huila_tm_tb.common.cycles(12);
        if (value[11:8] != 4'hf) begin
          huila_tm_tb.fail($sformatf("STATUS reads IDLE 0x%02h with strays on port %0d, the queues are idle", value[12:8], p));
        end
        busy_reads += value[12] ? 0 : 1;
      end
      $display("strays on port %0d: %0d of %0d STATUS reads show the flow partition busy", p, busy_reads, STRAY_TRIALS);
      if (busy_reads == 0) begin
        huila_tm_tb.fail($sformatf("strays on port %0d never lowered the flow partition's IDLE bit", p));
      end
    end
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STRAY, strays_after);
    if (strays_after[15:0] != 16'(strays_before[15:0] + 16'(injected))) begin
      huila_tm_tb.fail($sformatf("STRAY went from %0d to %0d over %0d stray returns", strays_before[15:0], strays_after[15:0], injected));
    end
  endtask

  // Four ports count strays in most cycles, so the counter meets its
  // ceiling with more than one stray in the cycle that crosses it.
  task automatic stray_saturation();
    logic [31:0] strays_before;
    longint      start;
    longint      total;
    longint      expected;
    if (huila_tm_tb.common.owed_returns() != 0 || huila_tm_tb.buffer.held() != 0) begin
      huila_tm_tb.fail("stray saturation: a return is still owed, so the run misses its case");
    end
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STRAY, strays_before);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.STRAY_RETURNS, 32'h0);
    huila_tm_tb.apb.write_ok(huila_tm_tb.settings.RETURNS, 32'h0);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < SATURATION_STRAYS; i++) begin
        huila_tm_tb.common.inject_stray(p, STRAY_FLOW + p, 64);
      end
    end
    start = huila_tm_tb.cycle;
    while (huila_tm_tb.common.owed_returns() != 0) begin
      @(posedge huila_tm_tb.clk);
      if (huila_tm_tb.cycle - start > 2 * SATURATION_STRAYS) begin
        huila_tm_tb.fail($sformatf("stray saturation: %0d strays still offered after %0d cycles", huila_tm_tb.common.owed_returns(), 2 * SATURATION_STRAYS));
        break;
      end
    end
    huila_tm_tb.common.cycles(12);
    total = 4 * SATURATION_STRAYS;
    $display("stray saturation: %0d strays on four ports in %0d cycles", total, huila_tm_tb.cycle - start);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.STRAY_RETURNS, value);
    if (value != 32'd65535) begin
      huila_tm_tb.fail($sformatf("STRAY_RETURNS reads %0d after %0d strays, expected the ceiling 65535", value, total));
    end
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.RETURNS, 32'(total), 32'hffff_ffff);
    expected = longint'(strays_before[15:0]) + total;
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'(expected > 65535 ? 65535 : expected), 32'hffff_ffff);
  endtask

  task automatic run();
    huila_tm_tb.common.power_up();
    reset_values();
    read_write();
    huila_tm_tb.common.calibrate_stamp();
    controls();
    counters();
    settings_window();
    race();
    congested_write();
    window_race();
    stray_idle();
    stray_saturation();
  endtask

endmodule
