module tm_flow_sched_admit
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 16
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

  // in-flight table
  input  logic [ENTRIES-1:0]        entry_valid,
  input  logic [ENTRIES-1:0][9:0]   entry_flow,
  input  logic [ENTRIES-1:0][1:0]   entry_port,
  input  logic [ENTRIES-1:0][3:0]   entry_class,
  output logic                      update_valid,
  output logic [ENTRIES-1:0]        update_select,
  output logic                      update_pending,
  output logic [9:0]                update_flow,
  output logic                      update_kind,
  output logic [15:0]               update_length,
  output logic [11:0]               update_deficit,
  output logic [7:0]                update_weight,

  // closes of the last three cycles, newest first
  input  close_t [2:0]              closes,

  input  logic [7:0][63:0]          bank_rdata,
  input  logic [3:0][17:0]          vtime,
  input  logic [3:0]                credit_ready,

  // macro requests; the read is decided late in the cycle, so the other
  // requesters give way to a read that is possible by an early subset of the
  // conditions
  output logic                      read_valid,
  output logic                      read_possible,
  output logic [9:0]                read_flow,
  output logic                      write_valid,
  output logic [9:0]                write_flow,
  output logic [63:0]               write_data,
  output logic [7:0]                write_bytes,

  // results
  output logic                      enq_valid,
  output logic [1:0]                enq_port,
  output logic [9:0]                enq_flow,
  output logic [17:0]               enq_tag,
  output logic                      owed,
  output logic                      mismatch,
  output logic                      dec_valid,
  output logic [3:0]                dec_class,
  output logic                      inc_valid,
  output logic [3:0]                inc_class,

  // this cycle's decision and the four before, newest first
  output decision_t [4:0]           decisions,

  output logic                      busy
);

  // A0
  admit_t      a0;
  logic        a0_in_table;
  logic [16:0] a0_charge;

  always_comb begin
    a0_in_table = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_flow[i] == adm_flow) begin
        a0_in_table = 1'b1;
      end
    end
  end

  admit_t          a1_q;
  admit_t          a2_q;
  admit_t          a3_q;
  decision_t [3:0] record_q;
  logic            lane_admit;

  // an older admit of the flow that decides by A2, or decided in the last
  // cycle, is on record in A3, so the read is left out (it would also meet
  // that admit's write in A4)
  assign lane_admit = (a1_q.valid && a1_q.flow == adm_flow)
                   || (a2_q.valid && a2_q.flow == adm_flow)
                   || (a3_q.valid && a3_q.flow == adm_flow)
                   || (record_q[0].valid && record_q[0].flow == adm_flow);

  always_comb begin
    a0.valid = adm_valid;
    a0.kind = adm_kind;
    a0.flow = adm_flow;
    a0.length = adm_length;
    a0.class_id = adm_class;
    a0.port = adm_port;
    a0.weight = adm_weight;
    a0.deficit = adm_deficit[15:4];
    a0.read = adm_valid && !a0_in_table && !lane_admit;
  end

  assign a0_charge = charge(adm_length, adm_deficit[15:4]);
  assign read_valid = a0.read;
  assign read_possible = adm_valid && !lane_admit;
  assign read_flow = adm_flow;

  // A1 to A3
  logic [16:0] charge_q;
  halves_t     halves_q;
  logic [15:0] increment_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      a1_q.valid <= 1'b0;
      a2_q.valid <= 1'b0;
      a3_q.valid <= 1'b0;
    end else begin
      a1_q.valid <= a0.valid;
      a2_q.valid <= a1_q.valid;
      a3_q.valid <= a2_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_q[$bits(admit_t)-2:0] <= a0[$bits(admit_t)-2:0];
    a2_q[$bits(admit_t)-2:0] <= a1_q[$bits(admit_t)-2:0];
    a3_q[$bits(admit_t)-2:0] <= a2_q[$bits(admit_t)-2:0];
    charge_q <= a0_charge;
    halves_q <= halves(charge_q, a1_q.weight);
    increment_q <= saturate(scaled(halves_q));
  end

  // A3 state of the flow
  // verilator lint_off UNUSEDSIGNAL
  word_t                stored;
  // verilator lint_on UNUSEDSIGNAL
  logic [ENTRIES-1:0]   table_match;
  logic                 in_table;
  logic [1:0]           state;
  logic [3:0]           stored_class;
  logic [1:0]           stored_port;
  logic [11:0]          stored_deficit;
  logic [7:0]           stored_weight;
  logic                 on_record;

  assign stored = word_t'(bank_rdata[bank_of(a3_q.flow)]);

  // newest first, a close before the admit decided in the same cycle; every
  // event on record is one that the A0 read missed or that stands in for a
  // read left out
  localparam int EVENTS = 7;

  logic [EVENTS-1:0]       event_hit;
  logic [EVENTS-1:0]       event_select;
  close_t [EVENTS-1:0]     event_state;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      event_hit[2 * k] = closes[k].valid && closes[k].flow == a3_q.flow;
      event_state[2 * k] = closes[k];
      event_hit[2 * k + 1] = record_q[k].valid && record_q[k].flow == a3_q.flow;
      event_state[2 * k + 1] = '{record_q[k].valid, record_q[k].flow, record_q[k].state,
                                 record_q[k].class_id, record_q[k].port, record_q[k].deficit,
                                 record_q[k].weight};
    end
    event_hit[6] = record_q[3].valid && record_q[3].flow == a3_q.flow;
    event_state[6] = '{record_q[3].valid, record_q[3].flow, record_q[3].state,
                       record_q[3].class_id, record_q[3].port, record_q[3].deficit,
                       record_q[3].weight};
    for (int e = 0; e < EVENTS; e++) begin
      event_select[e] = event_hit[e];
      for (int n = 0; n < e; n++) begin
        if (event_hit[n]) begin
          event_select[e] = 1'b0;
        end
      end
    end
    on_record = |event_hit;
  end

  always_comb begin
    table_match = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      table_match[i] = entry_valid[i] && entry_flow[i] == a3_q.flow;
    end
    in_table = |table_match;

    state = on_record ? IDLE : stored.state;
    stored_class = on_record ? 4'd0 : stored.class_id;
    stored_port = on_record ? 2'd0 : stored.port;
    stored_deficit = on_record ? 12'd0 : stored.deficit;
    stored_weight = on_record ? 8'd0 : stored.weight;
    for (int e = 0; e < EVENTS; e++) begin
      if (event_select[e]) begin
        state = state | event_state[e].state;
        stored_class = stored_class | event_state[e].class_id;
        stored_port = stored_port | event_state[e].port;
        stored_deficit = stored_deficit | event_state[e].deficit;
        stored_weight = stored_weight | event_state[e].weight;
      end
    end
    if (in_table) begin
      stored_class = '0;
      stored_port = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (table_match[i]) begin
          stored_class = stored_class | entry_class[i];
          stored_port = stored_port | entry_port[i];
        end
      end
    end
  end

  // A3 decision
  logic        from_table;
  logic        from_word;
  logic        new_flow;
  logic        queued_update;
  logic        weight_update;
  logic        checked;
  logic        class_differs;
  logic        port_differs;
  logic        credit;
  logic        skip_write;
  logic        deferred;
  logic        changed;
  logic [17:0] new_tag;
  word_t       word;

  assign from_table = a3_q.valid && in_table;
  assign from_word = a3_q.valid && !in_table;
  assign new_flow = from_word && !a3_q.kind && state == IDLE;
  assign queued_update = from_word && !a3_q.kind && state != IDLE;
  assign weight_update = from_word && a3_q.kind;
  assign checked = (from_table || queued_update) && !a3_q.kind;
  assign class_differs = checked && a3_q.class_id != stored_class;
  assign port_differs = checked && a3_q.port != stored_port;
  assign credit = credit_ready[a3_q.port];
  assign new_tag = vtime[a3_q.port] + {2'b00, increment_q};

  // the next admit writes newer values of the same bytes one cycle later,
  // and a write of unchanged values is left out; the record then holds
  // values that the macro has not seen, so the next admit writes them
  assign skip_write = a2_q.valid && !a2_q.kind && a2_q.flow == a3_q.flow;
  assign deferred = record_q[0].valid && record_q[0].flow == a3_q.flow && record_q[0].deferred;
  assign changed = a3_q.weight != stored_weight || (!a3_q.kind && a3_q.deficit != stored_deficit) || deferred;

  logic [7:0] bytes;

  always_comb begin
    word = '0;
    bytes = 8'h00;
    if (new_flow) begin
      word.owed = !credit;
      word.tag = credit ? new_tag : {2'b00, increment_q};
      word.head = a3_q.length;
      word.class_id = a3_q.class_id;
      word.port = a3_q.port;
      word.state = QUEUED;
      word.weight = a3_q.weight;
      bytes = 8'hFF;
    end else if (queued_update) begin
      word.port = stored_port;
      word.state = state;
      word.deficit = a3_q.deficit;
      word.weight = a3_q.weight;
      bytes = 8'h07;
    end else if (weight_update) begin
      word.weight = a3_q.weight;
      bytes = 8'h01;
    end
  end

  // A4, the write and the enqueue leave from registers
  logic        write_valid_q;
  logic [9:0]  write_flow_q;
  logic [63:0] write_data_q;
  logic [7:0]  write_bytes_q;
  logic        enq_valid_q;
  logic [1:0]  enq_port_q;
  logic [9:0]  enq_flow_q;
  logic [17:0] enq_tag_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      write_valid_q <= 1'b0;
      enq_valid_q <= 1'b0;
    end else begin
      write_valid_q <= new_flow || ((queued_update && !skip_write) || weight_update) && changed;
      enq_valid_q <= new_flow && credit;
    end
  end

  always_ff @(posedge clk) begin
    write_flow_q <= a3_q.flow;
    write_data_q <= word;
    write_bytes_q <= bytes;
    enq_port_q <= a3_q.port;
    enq_flow_q <= a3_q.flow;
    enq_tag_q <= new_tag;
  end

  assign write_valid = write_valid_q;
  assign write_flow = write_flow_q;
  assign write_data = write_data_q;
  assign write_bytes = write_bytes_q;
  assign enq_valid = enq_valid_q;
  assign enq_port = enq_port_q;
  assign enq_flow = enq_flow_q;
  assign enq_tag = enq_tag_q;

  // counted one cycle late
  logic owed_q;
  logic mismatch_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      owed_q <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      owed_q <= new_flow && !credit;
      mismatch_q <= class_differs || port_differs;
    end
  end

  assign owed = owed_q;

  assign mismatch = mismatch_q;
  assign dec_valid = class_differs;
  assign dec_class = a3_q.class_id;
  assign inc_valid = class_differs;
  assign inc_class = stored_class;

  assign update_valid = from_table;
  assign update_select = table_match;
  assign update_pending = a3_q.valid;
  assign update_flow = a3_q.flow;
  assign update_kind = a3_q.kind;
  assign update_length = a3_q.length;
  assign update_deficit = a3_q.deficit;
  assign update_weight = a3_q.weight;

  // record
  decision_t decided;

  always_comb begin
    decided.valid = from_word;
    decided.flow = a3_q.flow;
    decided.state = a3_q.kind ? state : QUEUED;
    decided.class_id = new_flow ? a3_q.class_id : stored_class;
    decided.port = new_flow ? a3_q.port : stored_port;
    if (new_flow) begin
      decided.deficit = 12'd0;
    end else if (a3_q.kind) begin
      decided.deficit = stored_deficit;
    end else begin
      decided.deficit = a3_q.deficit;
    end
    decided.weight = a3_q.weight;
    decided.deferred = queued_update && skip_write && changed;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      for (int k = 0; k < 4; k++) begin
        record_q[k].valid <= 1'b0;
      end
    end else begin
      record_q[0].valid <= decided.valid;
      for (int k = 1; k < 4; k++) begin
        record_q[k].valid <= record_q[k - 1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    record_q[0][$bits(decision_t)-2:0] <= decided[$bits(decision_t)-2:0];
    for (int k = 1; k < 4; k++) begin
      record_q[k][$bits(decision_t)-2:0] <= record_q[k - 1][$bits(decision_t)-2:0];
    end
  end

  assign decisions = {record_q[3], record_q[2], record_q[1], record_q[0], decided};
  assign busy = adm_valid || a1_q.valid || a2_q.valid || a3_q.valid || write_valid_q || enq_valid_q || owed_q;

  // a skipped read is always covered by the table or the record
  always_ff @(posedge clk) begin
    if (!restart && a3_q.valid) begin
      assert (in_table || on_record || a3_q.read);
      assert ($onehot0(table_match));
    end
  end

endmodule
