module tm_flow_sched_return
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 12,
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
  input  logic [ENTRIES-1:0][15:0]  entry_length,
  input  logic [ENTRIES-1:0][11:0]  entry_deficit,
  input  logic [ENTRIES-1:0][7:0]   entry_weight,

  // the admit lane's decision in A3
  input  logic                      admit_valid,
  input  logic                      admit_kind,
  input  logic [9:0]                admit_flow,
  input  logic [15:0]               admit_length,
  input  logic [11:0]               admit_deficit,
  input  logic [7:0]                admit_weight,

  output logic                      take_valid,
  output logic [INDEX_BITS-1:0]     take_index,
  output logic                      release_valid,
  output logic                      close_valid,
  output logic [INDEX_BITS-1:0]     close_index,
  output logic [ENTRIES-1:0]        lane,

  input  logic [3:0][17:0]          vtime,

  // what the admit lane takes in this cycle
  input  logic                      admit_write_valid,
  input  logic [9:0]                admit_write_flow,
  input  logic                      admit_enq_valid,
  input  logic [1:0]                admit_enq_port,
  input  logic [3:0]                credit_spare,

  // the sweeper may send in this cycle, through the same write registers
  input  logic                      sweep_pending,

  // macro write and enqueue of the close
  output logic                      write_valid,
  output logic [9:0]                write_flow,
  output word_t                     write_word,
  output logic                      write_queued,
  output logic                      enq_valid,
  output logic [1:0]                enq_port,
  output logic [9:0]                enq_flow,
  output logic [17:0]               enq_tag,

  // what the close leaves in the word, for admits that read it before
  output event_t                    close_event,

  // the close in R3, for the sweeper's reads and the window
  output logic                      pending_valid,
  output logic [9:0]                pending_flow,

  output logic                      blocked_by_admit,
  output logic                      busy
);

  logic                  r1_valid_q;
  logic [INDEX_BITS-1:0] r1_index_q;
  logic                  r1_idle_q;
  logic [16:0]           r1_charge_q;
  logic [8:0]            r1_factor_q;
  logic                  r2_valid_q;
  logic [INDEX_BITS-1:0] r2_index_q;
  logic                  r2_idle_q;
  halves_t               r2_halves_q;
  logic                  r3_valid_q;
  logic [INDEX_BITS-1:0] r3_index_q;
  logic                  r3_idle_q;
  logic [17:0]           r3_candidate_q;
  logic                  advance;

  // R0 takes the lowest returned entry, and entries in the lane are not
  // marked returned
  logic                  candidate;
  logic [INDEX_BITS-1:0] candidate_index;

  always_comb begin
    lane = '0;
    if (r1_valid_q) begin
      lane[r1_index_q] = 1'b1;
    end
    if (r2_valid_q) begin
      lane[r2_index_q] = 1'b1;
    end
    if (r3_valid_q) begin
      lane[r3_index_q] = 1'b1;
    end

    candidate = 1'b0;
    candidate_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_returned[i]) begin
        candidate = 1'b1;
        candidate_index = INDEX_BITS'(i);
      end
    end
  end

  assign take_valid = advance && candidate;
  assign take_index = candidate_index;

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

  // R1 product halves, R2 previous tag plus increment
  // the sum without saturation and the overflow test run side by side
  logic [17:0] prev;
  logic [17:0] unsaturated;
  logic [17:0] next_tag;

  assign prev = entry_prev[r2_index_q];
  assign unsaturated = prev + 18'(r2_halves_q.low[21:4]) + {r2_halves_q.high[16:0], 1'b0};
  assign next_tag = overflows(r2_halves_q) ? prev + 18'hFFFF : unsaturated;

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_index_q <= candidate_index;
      r1_idle_q <= entry_length[candidate_index] == 16'd0;
      r1_charge_q <= charge(entry_length[candidate_index], entry_deficit[candidate_index]);
      r1_factor_q <= factor_of(entry_weight[candidate_index]);
      r2_index_q <= r1_index_q;
      r2_idle_q <= r1_idle_q;
      r2_halves_q <= halves(r1_charge_q, r1_factor_q);
      r3_index_q <= r2_index_q;
      r3_idle_q <= r2_idle_q;
      r3_candidate_q <= next_tag;
    end
  end

  // R3 close
  // an admit of the flow decided in the same cycle counts as earlier, so its
  // weight, deficit and first length are taken in here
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
  logic [7:0]  weight;
  logic [11:0] deficit;

  assign flow = entry_flow[r3_index_q];
  assign port = entry_port[r3_index_q];
  assign vtime_port = vtime[port];
  assign tag = entry_stale[r3_index_q] ? vtime_port : later_of(r3_candidate_q, vtime_port);
  assign hit = admit_valid && admit_flow == flow;
  assign packet = hit && !admit_kind;
  assign known = entry_length[r3_index_q] != 16'd0 || (packet && admit_length != 16'd0);
  assign weight = hit ? admit_weight : entry_weight[r3_index_q];
  assign deficit = packet ? admit_deficit : entry_deficit[r3_index_q];

  // a length recorded after R0 turns an idle outcome into a backlogged one,
  // and the sweeper's send goes first because it uses the same write registers
  assign abandon = r3_valid_q && r3_idle_q && known;
  assign bank_taken = admit_write_valid && bank_of(admit_write_flow) == bank_of(flow);
  assign port_taken = !r3_idle_q && ((admit_enq_valid && admit_enq_port == port) || !credit_spare[port]);
  assign ready = !bank_taken && !sweep_pending && !port_taken;
  assign close = r3_valid_q && !abandon && ready;
  assign advance = !r3_valid_q || abandon || ready;

  always_comb begin
    write_word = '0;
    write_word.weight = weight;
    if (!r3_idle_q) begin
      write_word.state = QUEUED;
      write_word.tag = tag;
      write_word.head = entry_length[r3_index_q];
      write_word.deficit = deficit;
    end
  end

  assign write_valid = close;
  assign write_flow = flow;
  assign write_queued = !r3_idle_q;
  assign enq_valid = close && !r3_idle_q;
  assign enq_port = port;
  assign enq_flow = flow;
  assign enq_tag = tag;

  assign release_valid = abandon;
  assign close_valid = close;
  assign close_index = r3_index_q;
  assign blocked_by_admit = r3_valid_q && !abandon && bank_taken;
  assign pending_valid = r3_valid_q;
  assign pending_flow = flow;

  always_comb begin
    close_event.flow = flow;
    close_event.state.valid = close;
    close_event.state.queued = !r3_idle_q;
    close_event.state.class_id = entry_class[r3_index_q];
    close_event.state.port = port;
    close_event.state.deficit = write_word.deficit;
    close_event.state.weight = weight;
    close_event.state.deferred = 1'b0;
  end

  assign busy = r1_valid_q || r2_valid_q || r3_valid_q;

  // checks start at the first reset
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (restart) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && !restart && r3_valid_q) begin
      assert (entry_valid[r3_index_q] && !entry_returned[r3_index_q]);
    end
  end

endmodule
