module tm_flow_sched_return
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                      clk,
  input  logic                      restart,

  // in-flight table
  input  logic [ENTRIES-1:0]        entry_valid,
  input  logic [ENTRIES-1:0][9:0]   entry_flow,
  input  logic [ENTRIES-1:0][1:0]   entry_port,
  input  logic [ENTRIES-1:0][17:0]  entry_prev,
  input  logic [ENTRIES-1:0]        entry_stale,
  input  logic [ENTRIES-1:0][3:0]   entry_class,
  input  logic [ENTRIES-1:0]        entry_returned,
  input  logic [ENTRIES-1:0]        entry_busy,
  input  logic [ENTRIES-1:0]        entry_known,
  input  logic [ENTRIES-1:0][15:0]  entry_length,
  input  logic [ENTRIES-1:0][11:0]  entry_deficit,
  input  logic [ENTRIES-1:0][7:0]   entry_weight,
  input  logic [ENTRIES-1:0]        entry_fresh,

  // the admit lane's decision in A3
  input  logic                      admit_valid,
  input  logic                      admit_kind,
  input  logic [9:0]                admit_flow,
  input  logic [11:0]               admit_deficit,
  input  logic [7:0]                admit_weight,

  output logic                      take_valid,
  output logic [ENTRIES-1:0]        take_select,
  output logic                      release_valid,
  output logic [ENTRIES-1:0]        release_select,
  output logic                      close_valid,
  output logic [ENTRIES-1:0]        close_select,

  input  logic [3:0][17:0]          vtime,

  // what the admit lane takes in this cycle
  input  logic [7:0]                admit_write_banks,
  input  logic [3:0]                admit_enq_ports,
  input  logic [3:0]                credit_spare,

  // and what the sweeper takes
  input  logic [7:0]                sweep_write_banks,
  input  logic [3:0]                sweep_enq_ports,

  // macro write and enqueue of the close
  output logic                      write_valid,
  output logic [9:0]                write_flow,
  output logic [63:0]               write_data,
  output logic                      enq_valid,
  output logic [1:0]                enq_port,
  output logic [9:0]                enq_flow,
  output logic [17:0]               enq_tag,

  // closes of the last three cycles, newest first
  output close_t [2:0]              closes,

  // the close in R3 as the registers show it, for the sweeper's reads and
  // the window
  output logic                      pending_valid,
  output logic [9:0]                pending_flow,

  output logic                      blocked_by_admit,
  output logic                      busy
);

  // R0, lowest returned entry not yet in the lane
  logic                  candidate;
  logic [INDEX_BITS-1:0] candidate_index;

  always_comb begin
    candidate = 1'b0;
    candidate_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_returned[i] && !entry_busy[i]) begin
        candidate = 1'b1;
        candidate_index = INDEX_BITS'(i);
      end
    end
  end

  logic                  r1_valid_q;
  logic [INDEX_BITS-1:0] r1_index_q;
  logic                  r1_idle_q;
  logic [16:0]           r1_charge_q;
  logic [7:0]            r1_weight_q;
  logic                  r2_valid_q;
  logic [INDEX_BITS-1:0] r2_index_q;
  logic                  r2_idle_q;
  halves_t               r2_halves_q;
  logic [17:0]           r2_prev_q;
  logic                  r3_valid_q;
  logic [INDEX_BITS-1:0] r3_index_q;
  logic                  r3_idle_q;
  logic [17:0]           r3_candidate_q;
  logic                  advance;

  assign take_valid = advance && candidate;
  assign take_select = ENTRIES'(take_valid) << candidate_index;

  always_ff @(posedge clk) begin
    if (restart) begin
      r1_valid_q <= 1'b0;
      r2_valid_q <= 1'b0;
      r3_valid_q <= 1'b0;
    end else if (advance) begin
      r1_valid_q <= candidate;
      r2_valid_q <= r1_valid_q;
      r3_valid_q <= r2_valid_q;
    end
  end

  // R1 product halves, R2 previous tag plus increment; the sum without
  // saturation and the overflow test run side by side
  logic [17:0] unsaturated;
  logic [17:0] next_tag;

  assign unsaturated = r2_prev_q + 18'(r2_halves_q.low[21:4]) + {r2_halves_q.high[16:0], 1'b0};
  assign next_tag = overflows(r2_halves_q) ? r2_prev_q + 18'hFFFF : unsaturated;

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_index_q <= candidate_index;
      r1_idle_q <= !entry_known[candidate_index];
      r1_charge_q <= charge(entry_known[candidate_index] ? entry_length[candidate_index] : 16'd0,
                            entry_deficit[candidate_index]);
      r1_weight_q <= entry_weight[candidate_index];
      r2_index_q <= r1_index_q;
      r2_idle_q <= r1_idle_q;
      r2_halves_q <= halves(r1_charge_q, r1_weight_q);
      r2_prev_q <= entry_prev[r1_index_q];
      r3_index_q <= r2_index_q;
      r3_idle_q <= r2_idle_q;
      r3_candidate_q <= next_tag;
    end
  end

  // R3 close; an admit of the flow decided in the same cycle counts as
  // earlier, so its weight, deficit and first length are taken in here
  logic [9:0]  flow;
  logic [1:0]  port;
  logic [17:0] vtime_port;
  logic [17:0] tag;
  logic        hit;
  logic        packet;
  logic        known;
  logic        abandon;
  logic        bank_taken;
  logic        port_taken;
  logic        ready;
  logic        close;
  word_t       word;

  assign flow = entry_flow[r3_index_q];
  assign port = entry_port[r3_index_q];
  assign vtime_port = vtime[port];
  assign tag = entry_stale[r3_index_q] ? vtime_port : later_of(r3_candidate_q, vtime_port);
  assign hit = admit_valid && admit_flow == flow;
  assign packet = hit && !admit_kind;
  assign known = entry_known[r3_index_q] || packet;

  // a length recorded after R0 turns an idle outcome into a backlogged one
  assign abandon = r3_valid_q && r3_idle_q && known;
  assign bank_taken = admit_write_banks[bank_of(flow)];
  assign port_taken = !r3_idle_q && (admit_enq_ports[port] || sweep_enq_ports[port] || !credit_spare[port]);
  assign ready = !bank_taken && !sweep_write_banks[bank_of(flow)] && !port_taken;
  assign close = r3_valid_q && !abandon && ready;
  assign advance = !r3_valid_q || abandon || ready;

  always_comb begin
    word = '0;
    word.class_id = entry_class[r3_index_q];
    word.port = port;
    word.weight = hit ? admit_weight : entry_weight[r3_index_q];
    if (r3_idle_q) begin
      word.state = IDLE;
      word.tag = entry_prev[r3_index_q];
    end else begin
      word.state = QUEUED;
      word.tag = tag;
      word.head = entry_length[r3_index_q];
      if (packet) begin
        word.deficit = admit_deficit;
      end else if (entry_fresh[r3_index_q]) begin
        word.deficit = entry_deficit[r3_index_q];
      end
    end
  end

  assign write_valid = close;
  assign write_flow = flow;
  assign write_data = word;
  assign enq_valid = close && !r3_idle_q;
  assign enq_port = port;
  assign enq_flow = flow;
  assign enq_tag = tag;

  assign release_valid = abandon;
  assign release_select = ENTRIES'(1) << r3_index_q;
  assign close_valid = close;
  assign close_select = ENTRIES'(1) << r3_index_q;
  assign blocked_by_admit = r3_valid_q && !abandon && bank_taken;
  assign pending_valid = r3_valid_q;
  assign pending_flow = flow;


  // record of closes
  close_t closed;
  close_t [2:0] closes_q;

  always_comb begin
    closed.valid = close;
    closed.flow = flow;
    closed.state = r3_idle_q ? IDLE : QUEUED;
    closed.class_id = entry_class[r3_index_q];
    closed.port = port;
    closed.deficit = word.deficit;
    closed.weight = word.weight;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      for (int k = 0; k < 3; k++) begin
        closes_q[k].valid <= 1'b0;
      end
    end else begin
      closes_q[0].valid <= closed.valid;
      closes_q[1].valid <= closes_q[0].valid;
      closes_q[2].valid <= closes_q[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    closes_q[0][$bits(close_t)-2:0] <= closed[$bits(close_t)-2:0];
    closes_q[1][$bits(close_t)-2:0] <= closes_q[0][$bits(close_t)-2:0];
    closes_q[2][$bits(close_t)-2:0] <= closes_q[1][$bits(close_t)-2:0];
  end

  assign closes = closes_q;
  assign busy = r1_valid_q || r2_valid_q || r3_valid_q;

  always_ff @(posedge clk) begin
    if (!restart && r3_valid_q) begin
      assert (entry_valid[r3_index_q] && entry_busy[r3_index_q]);
    end
  end

endmodule
