module tm_flow_sched_port
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 9,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                          clk,
  input  logic                          restart,
  input  logic                          clearing,

  // queue port
  input  logic                          lku_valid,
  input  logic [9:0]                    lku_flow,
  output logic                          lku_credit,
  output logic                          lkr_valid,
  output logic [9:0]                    lkr_flow,
  output logic [15:0]                   lkr_length,
  output logic [3:0]                    dec_class,

  // the admit in A3
  input  logic                          admit_valid,
  input  logic [9:0]                    admit_flow,
  input  logic                          admit_pending_write,
  input  logic [ENTRIES-1:0]            admit_hit,
  input  logic                          admit_packet,
  input  logic                          admit_record,
  // the flow of the admit in A2, and whether the ring holds it in the next
  // cycle and has recorded a length for it
  input  logic [9:0]                    admit_next_flow,
  output logic                          next_in_flight,
  output logic                          next_recorded,

  // look-up read request in L0
  output logic                          lookup_request,
  output logic [2:0]                    lookup_bank,
  output logic [6:0]                    lookup_address,
  input  logic                          lookup_grant,
  output logic                          lookup_held,

  // word at the macro output in L2
  output logic [2:0]                    lookup_data_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  word_t                         lookup_data_word,
  // verilator lint_on UNUSEDSIGNAL

  output logic [17:0]                   vtime,

  // head-length returns
  input  logic                          ret_valid,
  input  logic [9:0]                    ret_flow,
  input  logic [15:0]                   ret_length,
  output logic                          ret_credit,
  output logic                          stray,

  // the oldest return that is neither in the pipeline nor closed, read in R0
  // or closed without a read
  output logic                          return_request,
  output logic                          return_held,
  output logic                          idle_request,
  output logic [9:0]                    return_flow,
  output logic [2:0]                    return_bank,
  input  logic                          return_grant,
  input  logic                          idle_close,
  output logic [2:0]                    in_lane,

  // return pipeline: lengths from the oldest on, the oldest entry, and its
  // close or its failure
  output logic [3:0][15:0]              lengths,
  output logic [9:0]                    oldest_flow,
  output logic [2:0]                    oldest_bank,
  output logic [1:0]                    oldest_crossings,
  input  logic                          close_valid,
  input  logic                          close_failed,

  // entries for the admit lane and the registers
  output logic [ENTRIES-1:0]            entry_valid,
  output logic [ENTRIES-1:0][9:0]       entry_flow,
  output logic [ENTRIES-1:0]            entry_recorded,

  output logic                          busy
);

  // four slots
  logic [9:0] head;
  logic [9:0] after_head;
  logic       empty;
  logic       pop;
  logic [2:0] slot_count;

  tm_flow_sched_fifo #(
    .WIDTH (10),
    .DEPTH (4)
  ) u_slots (
    .clk              (clk),
    .restart          (restart),
    .push             (lku_valid),
    .push_data        (lku_flow),
    .push_second      (1'b0),
    .push_second_data (10'd0),
    .pop              (pop),
    .head             (head),
    .after_head       (after_head),
    .empty            (empty),
    .count            (slot_count)
  );

  // ring
  // entries stand in look-up order with the oldest at position 0, and each
  // close moves the others down by one, so the counts alone give the
  // allocation, match and issue points
  logic [ENTRIES-1:0][9:0] flow_q;
  logic [ENTRIES-1:0]      recorded_q;
  logic [COUNT_BITS-1:0]   used_q;
  logic [2:0]              matched_q;
  logic [2:0]              issued_q;
  logic                    full;

  assign full = used_q == COUNT_BITS'(ENTRIES);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_valid[i] = used_q > COUNT_BITS'(i);
    end
  end

  // L0
  // the admit's write of the head flow would meet the read, and since the word
  // is queued that write is known from the admit's registers
  logic       waiting;
  logic       issue;
  logic       head_admitted_q;

  assign waiting = !empty && !full && !clearing;
  assign lookup_held = waiting && admit_pending_write && head_admitted_q;
  assign lookup_request = waiting && !lookup_held;
  assign lookup_bank = bank_of(head);
  assign lookup_address = address_of(head);
  assign issue = lookup_request && lookup_grant;
  assign pop = issue;

  // The compare of the head with the admit in A3 is made a cycle ahead, with
  // the admit in A2 and each flow that can stand at the head next, because
  // the hold starts the look-up arbitration.
  logic head_pushed;

  assign head_pushed = lku_valid && slot_count == (pop ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (head_pushed) begin
      head_admitted_q <= lku_flow == admit_next_flow;
    end else if (pop) begin
      head_admitted_q <= after_head == admit_next_flow;
    end else begin
      head_admitted_q <= head == admit_next_flow;
    end
  end

  // L1 and L2
  // their entries are the newest in the ring, so the lane keeps only valid
  // bits and the bank of L2, which selects the macro output early in L2
  logic                  l1_valid_q;
  logic                  l2_valid_q;
  logic [2:0]            l2_bank_q;
  logic [COUNT_BITS-1:0] l1_position;
  logic [COUNT_BITS-1:0] decided;
  logic [9:0]            l1_flow;

  assign l1_position = used_q - COUNT_BITS'(1);
  assign decided = used_q - COUNT_BITS'(l1_valid_q) - COUNT_BITS'(l2_valid_q);
  assign l1_flow = flow_q[l1_position];

  always_ff @(posedge clk) begin
    if (restart) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
      lku_credit <= 1'b0;
    end else begin
      l1_valid_q <= issue;
      l2_valid_q <= l1_valid_q;
      lku_credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    l2_bank_q <= bank_of(l1_flow);
  end

  assign lookup_data_bank = l2_bank_q;

  // L2 decision from the macro output
  // the crossing is formed from the compare and the top bits of both times,
  // to keep it off the select
  logic [17:0] vtime_q;
  logic [17:0] vtime_next;
  logic        behind;
  logic        crossing;

  assign behind = earlier(vtime_q, lookup_data_word.tag);
  assign vtime_next = behind ? lookup_data_word.tag : vtime_q;
  assign crossing = l2_valid_q && behind && lookup_data_word.tag[17:16] != vtime_q[17:16];

  always_ff @(posedge clk) begin
    if (restart) begin
      vtime_q <= '0;
    end else if (l2_valid_q) begin
      vtime_q <= vtime_next;
    end
  end

  assign vtime = vtime_q;

  // results, one register for each port
  // The flow comes from the ring, where the result's entry is the newest
  // decided one. Its select compares the count in use with constants, so the
  // partition output sees no subtraction.
  logic        result_valid_q;
  logic [15:0] result_length_q;
  logic [3:0]  result_class_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= l2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_length_q <= lookup_data_word.head;
    result_class_q <= lookup_data_word.class_id;
  end

  assign lkr_valid = result_valid_q;
  logic [ENTRIES-1:0] result_entry;

  always_comb begin
    lkr_flow = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (l1_valid_q && l2_valid_q) begin
        result_entry[i] = used_q == COUNT_BITS'(i + 3);
      end else if (l1_valid_q || l2_valid_q) begin
        result_entry[i] = used_q == COUNT_BITS'(i + 2);
      end else begin
        result_entry[i] = used_q == COUNT_BITS'(i + 1);
      end
      lkr_flow = lkr_flow | ({10{result_entry[i]}} & flow_q[i]);
    end
  end
  assign lkr_length = result_length_q;
  assign dec_class = result_class_q;

  // returns
  // the length goes straight into the queue position after the last matched
  // return, and stays there only if the return matches in the next cycle.
  // The oldest return's length stands at position 0, and each close moves the
  // others down by one, as in the ring.
  logic             input_valid_q;
  logic [9:0]       input_flow_q;
  logic [3:0][15:0] queue_q;
  logic             awaited;
  logic             match;
  logic [2:0]       write_position;
  logic             match_equal_q;

  assign awaited = used_q != COUNT_BITS'(matched_q);
  assign match = input_valid_q && awaited && match_equal_q;
  assign stray = input_valid_q && !match;
  assign write_position = matched_q + 3'(match);

  always_ff @(posedge clk) begin
    if (restart) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_flow_q <= ret_flow;
  end

  assign lengths = queue_q;

  // the oldest return that is neither in the pipeline nor closed, also in
  // the cycle in which it matches
  logic                  candidate;
  logic                  closes;
  logic [9:0]            issue_flow_q;
  logic                  issue_recorded_q;
  logic                  issue_nonzero_q;

  assign candidate = issued_q != matched_q || match;
  // the bank follows from the copy, because the flow compare of the admit
  // in A3 is later than the bank's use in the arbitration
  assign return_flow = issue_flow_q;
  assign return_bank = bank_of(issue_flow_q);
  // The admit in A3 holds the read only when it writes the word, which would
  // meet the read at the macro, and it holds an idle close whatever it does.
  // Its registers tell whether it writes a queued word, and a flow in flight
  // also takes the first length recorded in the flight.
  assign return_held = candidate && admit_valid && admit_flow == return_flow
                    && (admit_pending_write
                        || (!issue_recorded_q && (admit_packet || !issue_nonzero_q)));
  assign return_request = candidate && !return_held && !clearing
                       && (issue_nonzero_q || issue_recorded_q);
  assign idle_request = candidate && !return_held && !clearing && issued_q == 3'd0
                     && !issue_nonzero_q && !issue_recorded_q;
  assign closes = close_valid || idle_close;
  assign in_lane = issued_q;

  // ring state
  always_ff @(posedge clk) begin
    if (restart) begin
      used_q <= '0;
      matched_q <= '0;
      issued_q <= '0;
    end else begin
      used_q <= used_q + COUNT_BITS'(issue) - COUNT_BITS'(closes);
      matched_q <= matched_q + 3'(match) - 3'(closes);
      if (close_failed) begin
        issued_q <= '0;
      end else begin
        issued_q <= issued_q + 3'(return_request && return_grant) - 3'(close_valid);
      end
    end
  end

  // return queue
  // the return's length also lands after the close's move
  logic [3:0][15:0] moved_length;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      moved_length[k] = queue_q[k + 1];
    end
    moved_length[3] = queue_q[3];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (ret_valid && write_position == 3'(k) + 3'(closes)) begin
        queue_q[k] <= ret_length;
      end else if (closes) begin
        queue_q[k] <= moved_length[k];
      end
    end
  end

  // entries
  // the allocation lands after the close's move, one position lower
  logic [ENTRIES-1:0]      allocated;
  logic [ENTRIES-1:0]      recorded;
  logic [ENTRIES-1:0][9:0] moved_flow;
  logic [ENTRIES-1:0]      moved_recorded;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocated[i] = issue && used_q == COUNT_BITS'(i) + COUNT_BITS'(closes);
      recorded[i] = recorded_q[i] || (admit_hit[i] && admit_record);
    end
    for (int i = 0; i < ENTRIES - 1; i++) begin
      moved_flow[i] = flow_q[i + 1];
      moved_recorded[i] = recorded[i + 1];
    end
    moved_flow[ENTRIES-1] = flow_q[ENTRIES-1];
    moved_recorded[ENTRIES-1] = recorded[ENTRIES-1];
  end

  // the ring's flows in the next cycle are this cycle's less the oldest if
  // it closes, and the head if it is allocated, which has recorded nothing
  logic [ENTRIES-1:0] next_match;
  logic [ENTRIES-1:0] next_kept;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_match[i] = entry_valid[i] && flow_q[i] == admit_next_flow;
      next_kept[i] = next_match[i] && (i != 0 || !closes);
    end
  end

  assign next_in_flight = |next_kept || (issue && head == admit_next_flow);
  assign next_recorded = |(next_kept & recorded);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocated[i]) begin
        flow_q[i] <= head;
        recorded_q[i] <= 1'b0;
      end else if (closes) begin
        flow_q[i] <= moved_flow[i];
        recorded_q[i] <= moved_recorded[i];
      end else begin
        recorded_q[i] <= recorded[i];
      end
    end
  end

  // crossings
  // entries decide in ring order, so their counts fall from the oldest to the
  // newest, and the ring keeps only how many entries from the oldest have seen
  // one crossing and how many two. The entries in L1 and L2 are the newest.
  // The crossing comes late from the macro output, so it is registered and
  // applied to the counts in the next cycle. The entries that were decided
  // then are all but the newest decided one now, whatever closed.
  logic                  crossing_q;
  logic [COUNT_BITS-1:0] once_q;
  logic [COUNT_BITS-1:0] twice_q;
  logic [COUNT_BITS-1:0] once_now;
  logic [COUNT_BITS-1:0] twice_now;
  logic [COUNT_BITS-1:0] once_less;
  logic [COUNT_BITS-1:0] twice_less;

  assign once_now = crossing_q ? decided - COUNT_BITS'(1) : once_q;
  assign twice_now = crossing_q ? once_q : twice_q;
  assign once_less = once_now - COUNT_BITS'(once_now != '0);
  assign twice_less = twice_now - COUNT_BITS'(twice_now != '0);

  always_ff @(posedge clk) begin
    if (restart) begin
      crossing_q <= 1'b0;
      once_q <= '0;
      twice_q <= '0;
    end else begin
      crossing_q <= crossing;
      once_q <= closes ? once_less : once_now;
      twice_q <= closes ? twice_less : twice_now;
    end
  end

  // look-ahead registers
  // the read arbitration and the idle closes start from copies of the entry
  // at the issue point, and the match from the compare of the entry at the
  // match point with the arriving return. Each loads what its point holds in
  // the next cycle, given in this cycle's positions, because a close moves the
  // entries as it moves the points. A failed close takes the issue point back
  // to the oldest entry. This cycle's allocation is applied last, because the
  // look-up grant comes last.
  logic                  advance;
  logic [COUNT_BITS-1:0] issue_position;
  logic [COUNT_BITS-1:0] match_position;
  logic [9:0]            issue_flow_kept;
  logic [9:0]            issue_flow_next;
  logic                  issue_recorded_next;
  logic                  match_equal_next;
  logic [4:0]            nonzero;

  // a granted return and an idle close never meet, since one needs a length
  // or a recorded bit and the other neither
  assign advance = (return_request && return_grant) || (idle_close && !close_valid);
  assign issue_position = close_failed ? '0 : COUNT_BITS'(issued_q) + COUNT_BITS'(advance);
  assign match_position = COUNT_BITS'(matched_q) + COUNT_BITS'(match);
  assign issue_flow_kept = flow_q[issue_position];

  always_comb begin
    if (issue && used_q == issue_position) begin
      issue_flow_next = head;
      issue_recorded_next = 1'b0;
    end else begin
      issue_flow_next = issue_flow_kept;
      issue_recorded_next = recorded[issue_position];
    end

    // the return's flow is compared here, in the cycle before the match
    if (issue && used_q == match_position) begin
      match_equal_next = head == ret_flow;
    end else begin
      match_equal_next = flow_q[match_position] == ret_flow;
    end

    // lengths after this cycle's return
    for (int k = 0; k < 4; k++) begin
      nonzero[k] = (ret_valid && write_position == 3'(k)) ? ret_length != 16'd0 : queue_q[k] != 16'd0;
    end
    nonzero[4] = ret_valid && write_position == 3'd4 && ret_length != 16'd0;
  end

  always_ff @(posedge clk) begin
    issue_flow_q <= issue_flow_next;
    issue_recorded_q <= issue_recorded_next;
    issue_nonzero_q <= nonzero[3'(issue_position)];
    match_equal_q <= match_equal_next;
  end

  assign oldest_flow = flow_q[0];
  assign oldest_bank = bank_of(flow_q[0]);
  assign oldest_crossings = (twice_now != '0) ? 2'd2 : (once_now != '0) ? 2'd1 : 2'd0;
  assign entry_flow = flow_q;
  assign entry_recorded = recorded_q;

  // credits, one pulse a cycle
  // the port holds at most four credits, so at most three wait after a pulse
  logic [1:0] owed_q;
  logic [2:0] owed_sum;

  assign owed_sum = 3'(owed_q) + 3'(closes) + 3'(stray);

  always_ff @(posedge clk) begin
    if (restart) begin
      owed_q <= '0;
      ret_credit <= 1'b0;
    end else begin
      owed_q <= 2'(owed_sum - 3'(owed_sum != 3'd0));
      ret_credit <= owed_sum != 3'd0;
    end
  end

  assign busy = !empty || l1_valid_q || l2_valid_q || used_q != '0 || input_valid_q || owed_q != '0;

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
    if (checking_q && !restart) begin
      assert (!(issue && full));
      assert (matched_q <= 3'd4);
      assert (issued_q <= matched_q);
      assert (!(close_valid && idle_close));
      assert (!(closes && matched_q == 3'd0 && !match));
      assert (!(idle_close && issued_q != 3'd0));
      assert (at_most_one(32'(admit_hit)));
      if (l2_valid_q) begin
        assert (lookup_data_word.state == QUEUED && !lookup_data_word.owed);
      end
    end
  end

  // the look-ahead registers against the entries at their points, only
  // where the point holds a look-up or a return, because entries and lengths
  // are not reset
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      if (COUNT_BITS'(issued_q) < used_q) begin
        assert (issue_flow_q == flow_q[issued_q]);
        assert (issue_recorded_q == recorded_q[COUNT_BITS'(issued_q)]);
      end
      if (candidate) begin
        assert (issue_nonzero_q == (lengths[issued_q[1:0]] != 16'd0));
      end
      if (input_valid_q && awaited) begin
        assert (match_equal_q == (flow_q[matched_q] == input_flow_q));
      end
      if (waiting && admit_pending_write) begin
        assert (head_admitted_q == (admit_flow == head));
      end
      assert (!(close_failed && closes));
      assert (owed_sum <= 3'd4);
      assert (twice_now <= once_now);
      assert (once_now <= decided);
      assert (!crossing_q || decided != '0);
    end
  end

  // a flow is in at most one entry
  always_ff @(posedge clk) begin
    if (checking_q && !restart && issue) begin
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(entry_valid[i] && flow_q[i] == head));
      end
    end
  end

endmodule
