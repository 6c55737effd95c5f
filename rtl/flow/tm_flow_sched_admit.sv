module tm_flow_sched_admit
  import tm_flow_sched_pkg::*;
#(
  parameter int RING = 36
) (
  input  logic                      clk,
  input  logic                      restart,

  // admit channel
  input  logic                      adm_valid,
  input  logic                      adm_kind,
  input  logic [9:0]                adm_flow,
  input  logic [15:0]               adm_length,
  input  logic [3:0]                adm_class,
  input  logic [1:0]                adm_port,
  input  logic [7:0]                adm_weight,
  // the deficit is kept in 16-byte units, so its low four bits are dropped
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]               adm_deficit,
  // verilator lint_on UNUSEDSIGNAL

  // in-flight rings of the four ports, entry i of port p at 9p + i
  input  logic [RING-1:0]           ring_valid,
  input  logic [RING-1:0][9:0]      ring_flow,
  input  logic [RING-1:0]           ring_recorded,
  output logic [RING-1:0]           hit,
  output logic                      hit_packet,
  output logic                      hit_record,

  // the admit in A3, for the lanes that meet it on a flow, word or bank, and
  // the flow of the one in A2
  output logic                      pending_valid,
  output logic [9:0]                pending_flow,
  output logic                      pending_write,
  output logic [9:0]                next_flow,
  input  logic                      next_in_flight,
  input  logic                      next_recorded,

  // the admit of the next cycle, and whether it will read its word
  input  logic                      arriving_valid,
  input  logic [9:0]                arriving_flow,
  output logic                      arriving_read,

  // what the admit's write adds to the deficit in the macro
  output logic                      added_valid,
  output logic [11:0]               added_deficit,

  // closes in this cycle, at most one for each port
  input  patch_t [3:0]              closes,

  // a close of the flow in A0 that hands the admit its word, with the
  // word's class and port
  input  logic                      handed_valid,
  input  logic [3:0]                handed_class,
  input  logic [1:0]                handed_port,

  // read word of the bank read in A0, two cycles later, of which the lane
  // uses the fields up to the class
  output logic [2:0]                data_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  word_t                     data_word,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [3:0][17:0]          vtime,
  input  logic [3:0]                credit_ready,

  // macro requests
  // the read is decided late in the cycle, so the other readers give way to a
  // read that is possible by an early subset of the conditions
  output logic                      read_valid,
  output logic                      read_possible,
  output logic [9:0]                read_flow,
  output logic                      last_valid,
  output logic [9:0]                last_flow,
  output logic                      write_valid,
  output logic [9:0]                write_flow,
  output word_t                     write_word,
  output logic                      write_deficit,
  output logic                      write_head,
  output logic                      write_rest,
  output logic                      write_merge,
  output logic                      merge_adds,

  // results
  output logic                      enq_valid,
  output logic [1:0]                enq_port,
  output logic                      owed,
  output logic                      mismatch,
  output logic                      dec_valid,
  output logic [3:0]                dec_class,
  output logic                      inc_valid,
  output logic [3:0]                inc_class,

  output logic                      busy
);

  admit_t a1_q;
  admit_t a2_q;
  // the read mark ends in A2
  // verilator lint_off UNUSEDSIGNAL
  admit_t a3_q;
  // verilator lint_on UNUSEDSIGNAL
  known_t known1_q;
  known_t known2_q;
  known_t known3_q;
  patch_t patch1_q;
  patch_t patch2_q;
  event_t record_q;
  event_t decided;
  // verilator lint_off UNUSEDSIGNAL
  known_t recorded_state;
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic hits(input event_t change, input logic [9:0] flow);
    return change.state.valid && change.flow == flow;
  endfunction

  // the close of the flow in this cycle, if any
  // The deficit is selected by the flow alone, ahead of the late close, since
  // only the port whose oldest entry holds the flow can close it.
  function automatic patch_t close_of(input patch_t [3:0] changes, input logic [9:0] flow);
    patch_t found;
    found = '0;
    for (int p = 0; p < 4; p++) begin
      if (changes[p].valid && changes[p].flow == flow) begin
        found.valid = 1'b1;
        found.flow = changes[p].flow;
        found.queued = changes[p].queued;
      end
      if (changes[p].flow == flow) begin
        found.deficit = found.deficit | changes[p].deficit;
      end
    end
    return found;
  endfunction

  // A close leaves in the macro the deficit written since its read, and the
  // part that a deferred write has not yet brought there stays on top of it.
  // A deferred write stays deferred.
  // verilator lint_off UNUSEDSIGNAL
  function automatic known_t apply(input known_t view, input patch_t change);
    known_t result;
    result = view;
    if (change.valid) begin
      result.queued = change.queued;
      result.deficit = deficit_sum({2'd0, change.deficit} + 14'(view.unwritten));
    end
    return result;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // A0
  admit_t      a0;
  logic        lane_admit;
  logic [16:0] a0_charge;

  // an older admit of the flow in the lane, or decided in the last cycle,
  // tells the admit what the word holds, so the read is left out. This also
  // keeps the read away from the write of an admit of the flow in A3, which
  // reaches the macro in the same cycle.
  assign lane_admit = (a1_q.valid && a1_q.flow == adm_flow)
                   || (a2_q.valid && a2_q.flow == adm_flow)
                   || (a3_q.valid && a3_q.flow == adm_flow)
                   || hits(record_q, adm_flow);

  always_comb begin
    a0.valid = adm_valid;
    a0.kind = adm_kind;
    a0.flow = adm_flow;
    a0.length = adm_length;
    a0.class_id = adm_class;
    a0.port = adm_port;
    a0.weight = adm_weight;
    a0.deficit = adm_deficit[15:4];
    a0.read = adm_valid && !lane_admit && !handed_valid;
  end

  assign a0_charge = charge(adm_length, adm_deficit[15:4]);
  assign read_valid = a0.read;
  assign read_possible = adm_valid && !lane_admit;
  assign read_flow = adm_flow;

  // the lane of the next cycle holds this cycle's admits in A0 to A3
  assign arriving_read = arriving_valid
                      && !(adm_valid && adm_flow == arriving_flow)
                      && !(a1_q.valid && a1_q.flow == arriving_flow)
                      && !(a2_q.valid && a2_q.flow == arriving_flow)
                      && !(a3_q.valid && a3_q.flow == arriving_flow);

  // the admit in A1, which stood in A0 in the last cycle
  assign last_valid = a1_q.valid;
  assign last_flow = a1_q.flow;

  // A0 to A2 keep the newest decision that their read missed, a full view of
  // the word, and apply to it the closes that follow. A close that comes
  // before any view is kept as a patch of the word read in A2. A close counts
  // as later than a decision of the same cycle.
  known_t known1_next;
  known_t known2_next;
  known_t known3_next;
  patch_t patch1_next;
  patch_t patch2_next;
  known_t read_known;
  patch_t close0;
  patch_t close1;
  patch_t close2;

  assign close0 = close_of(closes, adm_flow);
  assign close1 = close_of(closes, a1_q.flow);
  assign close2 = close_of(closes, a2_q.flow);

  // A handed word is queued until the close, which then writes the state and
  // the deficit. The class and port come from the close's read and cannot
  // change while the flow is queued, and the macro's weight is the one that
  // the arrival carries, since every settings write of the flow has passed
  // the lane. A settings write cannot know the old weight, so it is marked
  // deferred and writes in any case.
  always_comb begin
    known_t base;

    base = '0;
    if (hits(decided, adm_flow)) begin
      base = decided.state;
    end else if (hits(record_q, adm_flow)) begin
      base = record_q.state;
      base.deferred = 1'b0;
      base.unwritten = 8'd0;
    end else if (handed_valid) begin
      base.valid = 1'b1;
      base.queued = 1'b1;
      base.class_id = handed_class;
      base.port = handed_port;
      base.weight = adm_weight;
      base.deferred = adm_kind;
    end
    known1_next = apply(base, close0);
    patch1_next = base.valid ? '0 : close0;
    // a close decided in A0 meets only an admit whose read is left out, which
    // a later decision overrides, so the deficit of the patch is not kept
    patch1_next.deficit = '0;

    if (hits(decided, a1_q.flow)) begin
      known2_next = apply(decided.state, close1);
      patch2_next = '0;
    end else if (known1_q.valid) begin
      known2_next = apply(known1_q, close1);
      patch2_next = '0;
    end else begin
      known2_next = '0;
      patch2_next = close1.valid ? close1 : patch1_q;
    end

    read_known.valid = a2_q.read;
    read_known.queued = data_word.state != IDLE;
    read_known.class_id = data_word.class_id;
    read_known.port = data_word.port;
    read_known.deficit = data_word.deficit;
    read_known.unwritten = 8'd0;
    read_known.weight = data_word.weight;
    read_known.deferred = 1'b0;

    if (hits(decided, a2_q.flow)) begin
      known3_next = apply(decided.state, close2);
    end else if (known2_q.valid) begin
      known3_next = apply(known2_q, close2);
    end else begin
      known3_next = apply(apply(read_known, patch2_q), close2);
    end
  end

  assign data_bank = bank_of(a2_q.flow);

  // A1 to A3
  logic [16:0] charge_q;
  logic [8:0]  factor_q;
  halves_t     halves_q;
  logic [15:0] increment_q;
  logic        new_flow;

  always_ff @(posedge clk) begin
    if (restart) begin
      a1_q.valid <= 1'b0;
      a2_q.valid <= 1'b0;
      a3_q.valid <= 1'b0;
      record_q.state.valid <= 1'b0;
    end else begin
      a1_q.valid <= a0.valid;
      a2_q.valid <= a1_q.valid;
      a3_q.valid <= a2_q.valid;
      record_q.state.valid <= a3_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_q[$bits(admit_t)-2:0] <= a0[$bits(admit_t)-2:0];
    a2_q[$bits(admit_t)-2:0] <= a1_q[$bits(admit_t)-2:0];
    a3_q[$bits(admit_t)-2:0] <= a2_q[$bits(admit_t)-2:0];
    known1_q <= known1_next;
    known2_q <= known2_next;
    known3_q <= known3_next;
    patch1_q <= patch1_next;
    patch2_q <= patch2_next;
    record_q.flow <= decided.flow;
    record_q.state[$bits(known_t)-2:0] <= recorded_state[$bits(known_t)-2:0];
    charge_q <= a0_charge;
    factor_q <= factor_of(adm_weight);
    halves_q <= halves(charge_q, factor_q);
    increment_q <= saturate(scaled(halves_q));
  end

  // A3 flows in flight
  // The rings tell in A2 whether they will hold the flow in A3 and whether
  // a length was recorded for it, so the decision does not wait for the
  // compares with every entry, which only mark the entry that records.
  logic in_flight;
  logic recorded;
  logic in_flight_q;
  logic recorded_q;

  always_ff @(posedge clk) begin
    in_flight_q <= next_in_flight;
    recorded_q <= next_recorded;
  end

  always_comb begin
    for (int i = 0; i < RING; i++) begin
      hit[i] = a3_q.valid && ring_valid[i] && ring_flow[i] == a3_q.flow;
    end
  end

  assign in_flight = a3_q.valid && in_flight_q;
  assign recorded = recorded_q;

  // A3 decision
  logic        queued_update;
  logic        weight_update;
  logic        record;
  logic [3:0]  stored_class;
  logic [1:0]  stored_port;
  logic        class_differs;
  logic        port_differs;
  logic        credit;
  logic        skip_write;
  logic        follows;
  logic        fits;
  logic        same_weight;
  logic        changed;
  logic        adds;
  logic [12:0] sum;
  logic [11:0] summed;
  logic [12:0] deferred_sum;
  logic [7:0]  grown;
  logic [17:0] new_tag;

  assign new_flow = a3_q.valid && !a3_q.kind && !known3_q.queued;
  assign queued_update = a3_q.valid && !a3_q.kind && known3_q.queued;
  assign weight_update = a3_q.valid && a3_q.kind;
  assign record = queued_update && in_flight && !recorded;

  assign stored_class = known3_q.class_id;
  assign stored_port = known3_q.port;
  assign class_differs = queued_update && a3_q.class_id != stored_class;
  assign port_differs = queued_update && a3_q.port != stored_port;
  assign credit = credit_ready[a3_q.port];
  assign new_tag = vtime[a3_q.port] + {2'b00, increment_q};

  // The next admit of the flow writes newer values of the same fields one or
  // two cycles later, and a write of unchanged values is left out. The next
  // admit then knows values that the macro has not seen, so it writes them. A
  // write that records a length is never left out, because the next admit
  // does not record, and neither is one after which the unwritten deficit
  // would pass 255 units or one that changes the weight. A weight update in
  // between would not carry the deficit, so the admit in A1 follows only when
  // the one in A2 is of another flow.
  assign follows = (a2_q.valid && !a2_q.kind && a2_q.flow == a3_q.flow)
                || (!(a2_q.valid && a2_q.flow == a3_q.flow) && a1_q.valid && !a1_q.kind && a1_q.flow == a3_q.flow);
  assign deferred_sum = {1'b0, a3_q.deficit} + 13'(known3_q.unwritten);
  assign fits = deferred_sum[12:8] == 5'd0;
  assign same_weight = a3_q.weight == known3_q.weight;
  assign skip_write = follows && fits && same_weight && !record;
  assign changed = !same_weight || adds || known3_q.deferred;

  // a passed packet adds its deficit to the word's, saturating at 4,095 units
  assign adds = !a3_q.kind && a3_q.deficit != 12'd0;
  assign sum = {1'b0, known3_q.deficit} + {1'b0, a3_q.deficit};
  assign summed = sum[12] ? 12'hFFF : sum[11:0];
  assign grown = deferred_sum[7:0];

  always_comb begin
    write_word = '0;
    write_word.weight = a3_q.weight;
    if (new_flow) begin
      write_word.owed = !credit;
      write_word.tag = credit ? new_tag : {2'b00, increment_q};
      write_word.head = a3_q.length;
      write_word.class_id = a3_q.class_id;
      write_word.port = a3_q.port;
      write_word.state = QUEUED;
    end else begin
      write_word.deficit = summed;
      write_word.head = a3_q.length;
    end
  end

  assign write_valid = new_flow || record || ((queued_update && !skip_write) || weight_update) && changed;
  assign write_flow = a3_q.flow;
  assign write_deficit = new_flow || queued_update;
  assign write_head = record;
  assign write_rest = new_flow;

  // A write of a queued flow that keeps the weight changes the deficit, and
  // the head if it records, which a close of the flow in the same cycle can
  // carry, since that close writes the returned length as the head. Deferred
  // writes never hold a weight, so the view's weight is the macro's. Whether
  // the carried write adds to the deficit comes from the registers alone,
  // so a recording write that would otherwise have been deferred is not
  // carried.
  assign write_merge = queued_update && same_weight && !(record && follows && fits);
  assign merge_adds = queued_update && same_weight && !(follows && fits);

  assign enq_valid = new_flow && credit;
  assign enq_port = a3_q.port;
  assign owed = new_flow && !credit;

  assign mismatch = class_differs || port_differs;
  assign dec_valid = class_differs;
  assign dec_class = a3_q.class_id;
  assign inc_valid = class_differs;
  assign inc_class = stored_class;

  assign hit_packet = queued_update;
  assign hit_record = record;

  // the write brings to the macro the admit's own deficit and the unwritten
  // part, both whole, so that a close leaves them even where the field
  // saturates
  assign added_deficit = deficit_sum({2'd0, a3_q.deficit} + 14'(known3_q.unwritten));
  assign added_valid = queued_update && write_valid && added_deficit != 12'd0;

  assign pending_valid = a3_q.valid;
  assign pending_flow = a3_q.flow;
  assign next_flow = a2_q.flow;

  // whether the admit writes the word if its flow is queued and not in
  // flight, as a flow waiting for a look-up is. It comes from registers
  // alone, ahead of the decision.
  assign pending_write = a3_q.valid
                      && ((changed && (a3_q.kind || !(follows && fits && same_weight)))
                          || (!a3_q.kind && !known3_q.queued));

  // what the word holds after this decision
  always_comb begin
    decided.flow = a3_q.flow;
    decided.state.valid = a3_q.valid;
    decided.state.queued = a3_q.kind ? known3_q.queued : 1'b1;
    decided.state.class_id = new_flow ? a3_q.class_id : stored_class;
    decided.state.port = new_flow ? a3_q.port : stored_port;
    if (new_flow) begin
      decided.state.deficit = 12'd0;
    end else if (a3_q.kind) begin
      decided.state.deficit = known3_q.deficit;
    end else begin
      decided.state.deficit = summed;
    end
    decided.state.weight = a3_q.weight;
    decided.state.deferred = queued_update && skip_write && changed;
    decided.state.unwritten = decided.state.deferred ? grown : 8'd0;
  end

  // a close decided in the same cycle counts as later than the decision, also
  // for the admit in A0 that takes the decision as its view one cycle later
  assign recorded_state = apply(decided.state, close_of(closes, decided.flow));

  assign busy = adm_valid || a1_q.valid || a2_q.valid || a3_q.valid;

  // checks start at the first reset
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (restart) begin
      checking_q <= 1'b1;
    end
  end

  // a skipped read is always covered by a later event, and a flow in flight
  // is queued
  always_ff @(posedge clk) begin
    if (checking_q && !restart && a3_q.valid) begin
      assert (known3_q.valid);
      assert (at_most_one(32'(hit)));
      assert (!in_flight || known3_q.queued);
    end
  end

  // the look-ahead of the next admit's read against the read
  // both registers load only this check, so synthesis leaves them out
  logic       arriving_read_q;
  logic [9:0] arriving_flow_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      arriving_read_q <= 1'b0;
    end else begin
      arriving_read_q <= arriving_read;
    end
  end

  always_ff @(posedge clk) begin
    arriving_flow_q <= arriving_flow;
  end

  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      assert (arriving_read_q == read_possible);
      assert (!read_possible || arriving_flow_q == read_flow);
    end
  end

  // the rings' look-ahead against the entries
  always_ff @(posedge clk) begin
    if (checking_q && !restart && a3_q.valid) begin
      assert (in_flight == |hit);
      assert (!in_flight || recorded == |(hit & ring_recorded));
    end
  end

  // the macro never holds less than nothing, and a close never leaves more
  // deficit than the lane knows
  always_ff @(posedge clk) begin
    if (checking_q && !restart && a3_q.valid) begin
      assert (known3_q.deficit >= {4'd0, known3_q.unwritten});
      assert (recorded_state.deficit <= decided.state.deficit);
    end
  end

  // the look-ups and returns hold for a write of a queued word by the early
  // signals, and a flow in flight also writes when it records
  always_ff @(posedge clk) begin
    if (checking_q && !restart && a3_q.valid && known3_q.queued) begin
      assert (write_valid == (pending_write || record));
    end
  end

endmodule
