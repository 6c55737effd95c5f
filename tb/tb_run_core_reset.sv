module tb_run_core_reset;

  localparam int RESET_CYCLES = 40;

  // more flows a port than its sorter holds, so that the heaps are busy when
  // the reset arrives
  localparam int FLOWS_PER_PORT = 48;

  // Edges after a release are counted from 1, the first edge with rst_n
  // high. Arrivals and returns are first taken at edge 137, and an APB
  // access is served when its setup phase ends at the third apb edge after
  // edge 135 or later.
  localparam int FIRST_TRANSFER = 137;
  localparam int APB_OPEN_AFTER = 135;

  // A second reset lands while port 2 takes a new flow every cycle with its
  // departures held and its sorter full, so that its heap is inserting. V of
  // port 2 is first moved to 3 * 2^16, where the tags queued before the
  // reset look earlier than any tag formed after it. The arrivals go on
  // through the reset and fill the cleared queue past its sorter again.
  localparam int INSERT_PORT = 2;
  localparam int INSERT_FIRST = 600;
  localparam int INSERT_FLOWS = 400;
  localparam int TIME_FLOW = 1000;
  localparam logic [17:0] INSERT_TIME = 18'h30000;

  // a return owed from before a reset that names the first flow to depart
  // again on port 0 after it
  localparam int LATE_FLOW = 300;

  logic [31:0] value;
  logic        checking;
  logic        interrupted_error;
  realtime     open_from;
  realtime     first_apb_edge;

  initial begin
    checking = 1'b0;
    open_from = 0.0;
    first_apb_edge = 0.0;
  end

  // no port takes a transfer while the logic behind it is in reset
  always @(posedge huila_tm_tb.clk) begin
    longint index;
    if (checking && !huila_tm_tb.rst_n) begin
      index = huila_tm_tb.cycle - huila_tm_tb.common.reset_asserted_at + 1;
      if (huila_tm_tb.arr_ready || huila_tm_tb.vrd_valid || huila_tm_tb.hl_ready != 4'b0000) begin
        huila_tm_tb.fail($sformatf("edge %0d of the core reset: arr_ready %b vrd_valid %b hl ready %b", index, huila_tm_tb.arr_ready, huila_tm_tb.vrd_valid, huila_tm_tb.hl_ready));
      end
      if (index >= 4 && huila_tm_tb.dep_valid != 4'b0000) begin
        huila_tm_tb.fail($sformatf("edge %0d of the core reset: dep valid %b", index, huila_tm_tb.dep_valid));
      end
    end else if (checking) begin
      index = huila_tm_tb.cycle - huila_tm_tb.common.reset_released_at + 1;
      if (index < FIRST_TRANSFER && (huila_tm_tb.arr_ready || huila_tm_tb.hl_ready != 4'b0000 || huila_tm_tb.vrd_valid || huila_tm_tb.dep_valid != 4'b0000)) begin
        huila_tm_tb.fail($sformatf("edge %0d after the core reset: arr_ready %b hl ready %b vrd_valid %b dep valid %b", index, huila_tm_tb.arr_ready, huila_tm_tb.hl_ready, huila_tm_tb.vrd_valid, huila_tm_tb.dep_valid));
      end
      if (index == FIRST_TRANSFER && (!huila_tm_tb.arr_ready || huila_tm_tb.hl_ready != 4'b1111)) begin
        huila_tm_tb.fail($sformatf("edge %0d after the core reset: arr_ready %b hl ready %b, both expected high", index, huila_tm_tb.arr_ready, huila_tm_tb.hl_ready));
      end
      if (index == APB_OPEN_AFTER) begin
        open_from = $realtime;
      end
    end
  end

  always @(posedge huila_tm_tb.apb_clk) begin
    if (open_from > 0.0 && first_apb_edge == 0.0 && $realtime > open_from) begin
      first_apb_edge = $realtime;
    end
  end

  // apb edges after edge 135 up to the end of the last setup phase
  function automatic int apb_edges_open();
    if (first_apb_edge == 0.0 || huila_tm_tb.apb.setup_end < first_apb_edge) begin
      return 0;
    end
    return int'((huila_tm_tb.apb.setup_end - first_apb_edge) / huila_tm_tb.apb_period_ns + 0.5) + 1;
  endfunction

  task automatic traffic(input int count, input int seed);
    for (int i = 0; i < count; i++) begin
      int p;
      int k;
      p = i % 4;
      k = (i / 4 + seed) % FLOWS_PER_PORT;
      huila_tm_tb.source.send(FLOWS_PER_PORT * p + k, 64 + ((i + seed) * 131) % 1400, k % 3, p, 0);
    end
  endtask

  task automatic interrupted_read();
    huila_tm_tb.apb.read(huila_tm_tb.settings.WRED + 16'h8, value);
    interrupted_error = huila_tm_tb.apb.last_error;
  endtask

  task automatic reset_in_inserts();
    longint accepted_before;
    huila_tm_tb.common.move_time(INSERT_PORT, INSERT_TIME, TIME_FLOW);
    huila_tm_tb.settings.hold_departures(1'b1);
    accepted_before = huila_tm_tb.source.accepted;
    for (int k = 0; k < INSERT_FLOWS; k++) begin
      huila_tm_tb.source.send(INSERT_FIRST + k, 64 + (k * 53) % 1400, 0, INSERT_PORT, 0);
    end
    while (huila_tm_tb.source.accepted < accepted_before + INSERT_FLOWS / 2) begin
      @(posedge huila_tm_tb.clk);
    end
    huila_tm_tb.common.cycles(20);
    huila_tm_tb.common.core_reset_pulse(RESET_CYCLES);
    huila_tm_tb.common.wait_drained(30000);
    $display("core reset in heap inserts: %0d arrivals taken after it", huila_tm_tb.source.accepted - huila_tm_tb.common.accepted_at_reset);
  endtask

  // The stale return is offered right after the flow's first new departure,
  // ahead of that departure's own return, with the length that the own
  // return carries. One of the two is counted in STRAY and the other closes
  // the departure. The top owes one return on the port, so the second one
  // taken is counted in STRAY_RETURNS.
  task automatic late_return();
    int length;
    huila_tm_tb.common.core_reset_pulse(RESET_CYCLES);
    huila_tm_tb.common.depart_holding_return(0, LATE_FLOW, 500, 600);
    length = int'(huila_tm_tb.buffer.head(LATE_FLOW));
    huila_tm_tb.egress0.inject_stray(LATE_FLOW, length, 1'b1);
    huila_tm_tb.hold_returns[0] = 1'b0;
    huila_tm_tb.common.wait_drained(3000);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'h1, 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY_RETURNS, 32'h1, 32'hffff);
    $display("late return of flow %0d after a core reset, length %0d, taken ahead of its own", LATE_FLOW, length);
  endtask

  task automatic run();
    longint accepted_before;
    logic   served;
    int     refused;
    int     edges;

    huila_tm_tb.common.power_up();
    huila_tm_tb.settings.wred(2, 9, 5, 2, 2, 1);
    for (int p = 0; p < 4; p++) begin
      huila_tm_tb.return_latency[p] = 3 + p;
    end
    traffic(4000, 0);
    huila_tm_tb.common.cycles(900);

    // a forwarded read in progress when the core reset arrives
    fork
      interrupted_read();
    join_none
    huila_tm_tb.common.apb_cycles(3);

    // core reset with arrivals offered all the while
    checking = 1'b1;
    huila_tm_tb.common.core_reset_pulse(RESET_CYCLES);
    accepted_before = huila_tm_tb.common.accepted_at_reset;

    // a return owed from before the reset, offered from the release on
    huila_tm_tb.egress1.inject_stray(1023, 100, 1'b0);

    wait (!huila_tm_tb.apb.busy);
    $display("read in progress at the core reset completed with pslverr %0b", interrupted_error);

    // accesses are refused until the apb side sees the clear end
    served = 1'b0;
    refused = 0;
    while (!served && refused < 100) begin
      huila_tm_tb.apb.read(huila_tm_tb.settings.ID, value);
      edges = apb_edges_open();
      served = !huila_tm_tb.apb.last_error;
      if (served != (edges >= 3)) begin
        huila_tm_tb.fail($sformatf("access with its setup phase ending %0d apb edges after edge %0d completed with pslverr %0b", edges, APB_OPEN_AFTER, !served));
      end
      if (served && value !== 32'h4854_0100) begin
        huila_tm_tb.fail($sformatf("ID reads 0x%08h after the core reset", value));
      end
      if (!served) begin
        refused++;
      end
    end
    $display("core reset: %0d accesses refused, the first served ended its setup %0d apb edges after edge %0d", refused, edges, APB_OPEN_AFTER);
    huila_tm_tb.common.cycles(10);
    checking = 1'b0;

    // the arrival and the return offered through the reset were taken first
    if (huila_tm_tb.source.accepted == accepted_before) begin
      huila_tm_tb.fail("no arrival taken when the ports reopened");
    end
    if (huila_tm_tb.egress1.stray_taken_at != huila_tm_tb.common.reset_released_at + FIRST_TRANSFER - 1) begin
      huila_tm_tb.fail($sformatf("the stray return was taken at edge %0d after the release, expected %0d", huila_tm_tb.egress1.stray_taken_at - huila_tm_tb.common.reset_released_at + 1, FIRST_TRANSFER));
    end

    // registers are back at their reset values and count from the reset
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.WRED + 16'h8, 32'h0000_ffff, 32'hffff_ffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY_RETURNS, 32'h1, 32'hffff);
    huila_tm_tb.apb.read_expect(huila_tm_tb.settings.STRAY, 32'h1, 32'hffff);

    // traffic goes on from a cleared block
    huila_tm_tb.common.wait_drained(30000);
    huila_tm_tb.apb.read_ok(huila_tm_tb.settings.ARRIVALS, value);
    if (value != huila_tm_tb.source.accepted - accepted_before) begin
      huila_tm_tb.fail($sformatf("ARRIVALS reads %0d, %0d taken since the reset", value, huila_tm_tb.source.accepted - accepted_before));
    end
    reset_in_inserts();
    late_return();
  endtask

endmodule
