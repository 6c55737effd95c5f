module tm_flow_sched_port
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 9,
  localparam int INDEX_BITS = $clog2(ENTRIES),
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

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(ENTRIES - 1);

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index,
                                                 input logic [COUNT_BITS-1:0] distance);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, index} + (INDEX_BITS + 1)'(distance);
    if (sum > {1'b0, LAST}) begin
      sum = sum - (INDEX_BITS + 1)'(ENTRIES);
    end
    return sum[INDEX_BITS-1:0];
  endfunction

  // four slots
  logic [9:0] head;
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
    .empty            (empty),
    .count            (slot_count)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic unused_count;
  assign unused_count = ^slot_count;
  // verilator lint_on UNUSEDSIGNAL

  // ring
  // entries stand in look-up order from the oldest, and close in that order
  logic [ENTRIES-1:0][9:0] flow_q;
  logic [ENTRIES-1:0]      recorded_q;
  logic [ENTRIES-1:0][1:0] crossings_q;
  logic [INDEX_BITS-1:0]   oldest_q;
  logic [COUNT_BITS-1:0]   used_q;
  logic [2:0]              matched_q;
  logic [2:0]              issued_q;
  logic [ENTRIES-1:0]      valid_q;
  logic [INDEX_BITS-1:0]   allocate_index;
  logic                    full;

  assign allocate_index = step(oldest_q, used_q);
  assign full = used_q == COUNT_BITS'(ENTRIES);
  assign entry_valid = valid_q;

  // L0
  // the admit's write of the head flow would meet the read, and since the word
  // is queued that write is known from the admit's registers
  logic       waiting;
  logic       issue;

  assign waiting = !empty && !full && !clearing;
  assign lookup_held = waiting && admit_pending_write && admit_flow == head;
  assign lookup_request = waiting && !lookup_held;
  assign lookup_bank = bank_of(head);
  assign lookup_address = address_of(head);
  assign issue = lookup_request && lookup_grant;
  assign pop = issue;

  // L1 and L2
  // their entries are the newest in the ring, so the lane keeps only valid
  // bits and the bank, which selects the macro output early in L2
  logic                  l1_valid_q;
  logic                  l2_valid_q;
  logic [2:0]            l1_bank_q;
  logic [2:0]            l2_bank_q;
  logic [INDEX_BITS-1:0] newest_index;
  logic [INDEX_BITS-1:0] l1_index;
  logic [INDEX_BITS-1:0] l2_index;

  assign newest_index = (allocate_index == '0) ? LAST : allocate_index - INDEX_BITS'(1);
  assign l1_index = newest_index;
  assign l2_index = !l1_valid_q ? newest_index : (newest_index == '0) ? LAST : newest_index - INDEX_BITS'(1);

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
    l1_bank_q <= lookup_bank;
    l2_bank_q <= l1_bank_q;
  end

  assign lookup_data_bank = l2_bank_q;

  // L2 decision from the macro output
  logic [17:0] vtime_q;
  logic [17:0] vtime_next;
  logic        crossing;

  assign vtime_next = later_of(vtime_q, lookup_data_word.tag);
  assign crossing = l2_valid_q && vtime_next[17:16] != vtime_q[17:16];

  always_ff @(posedge clk) begin
    if (restart) begin
      vtime_q <= '0;
    end else if (l2_valid_q) begin
      vtime_q <= vtime_next;
    end
  end

  assign vtime = vtime_q;

  // results, one register for each port
  logic        result_valid_q;
  logic [9:0]  result_flow_q;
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
    result_flow_q <= flow_q[l2_index];
    result_length_q <= lookup_data_word.head;
    result_class_q <= lookup_data_word.class_id;
  end

  assign lkr_valid = result_valid_q;
  assign lkr_flow = result_flow_q;
  assign lkr_length = result_length_q;
  assign dec_class = result_class_q;

  // returns
  // the length goes straight into the queue position after the last matched
  // return, and stays there only if the return matches in the next cycle
  logic            input_valid_q;
  logic [9:0]      input_flow_q;
  logic [3:0][15:0] queue_q;
  logic [1:0]      queue_head_q;
  logic            awaited;
  logic            match;
  logic [1:0]      write_position;
  logic [3:0]      nonzero_q;
  logic [9:0]      match_flow_q;
  logic            match_equal_q;

  assign awaited = used_q != COUNT_BITS'(matched_q);
  assign match = input_valid_q && awaited && match_equal_q;
  assign stray = input_valid_q && !match;
  assign write_position = queue_head_q + matched_q[1:0] + 2'(match);

  always_ff @(posedge clk) begin
    if (restart) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_flow_q <= ret_flow;
    if (ret_valid) begin
      queue_q[write_position] <= ret_length;
      nonzero_q[write_position] <= ret_length != 16'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lengths[k] = queue_q[queue_head_q + 2'(k)];
    end
  end

  // the oldest return that is neither in the pipeline nor closed, also in
  // the cycle in which it matches
  logic                  candidate;
  logic                  closes;
  logic [INDEX_BITS-1:0] issue_index_q;
  logic [9:0]            issue_flow_q;
  logic [2:0]            issue_bank_q;
  logic                  issue_recorded_q;
  logic                  issue_nonzero_q;

  assign candidate = issued_q != matched_q || match;
  assign return_flow = issue_flow_q;
  assign return_bank = issue_bank_q;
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
  logic [INDEX_BITS-1:0] oldest_next;

  assign oldest_next = step(oldest_q, COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (restart) begin
      oldest_q <= '0;
      used_q <= '0;
      matched_q <= '0;
      issued_q <= '0;
      queue_head_q <= '0;
    end else begin
      used_q <= used_q + COUNT_BITS'(issue) - COUNT_BITS'(closes);
      matched_q <= matched_q + 3'(match) - 3'(closes);
      if (closes) begin
        oldest_q <= oldest_next;
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (close_failed) begin
        issued_q <= '0;
      end else begin
        issued_q <= issued_q + 3'(return_request && return_grant) - 3'(close_valid);
      end
    end
  end

  // crossings count from the update after each entry's own decision, so the
  // entries whose look-up is in L1 or L2 are left out
  logic [ENTRIES-1:0] deciding;

  always_comb begin
    deciding = '0;
    if (l1_valid_q) begin
      deciding[l1_index] = 1'b1;
    end
    if (l2_valid_q) begin
      deciding[l2_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (issue && allocate_index == INDEX_BITS'(i)) begin
        flow_q[i] <= head;
        recorded_q[i] <= 1'b0;
        crossings_q[i] <= 2'd0;
      end else begin
        if (admit_hit[i] && admit_record) begin
          recorded_q[i] <= 1'b1;
        end
        if (crossing && entry_valid[i] && !deciding[i] && crossings_q[i] != 2'd2) begin
          crossings_q[i] <= crossings_q[i] + 2'd1;
        end
      end
    end
  end

  // look-ahead registers
  // the read arbitration, the idle closes and the closes start from copies of
  // the entries at the issue, match and oldest positions. Each copy loads the
  // entry that its position holds in the next cycle, so that it always equals
  // the entry read through the pointers. The positions move by at most one,
  // except that a failed close takes the issue position back to the oldest
  // entry. This cycle's allocation is applied last, because the look-up grant
  // comes last.
  logic [INDEX_BITS-1:0] match_index_q;
  logic [9:0]            oldest_flow_q;
  logic [2:0]            oldest_bank_q;
  logic                  advance;
  logic [INDEX_BITS-1:0] issue_ahead;
  logic [INDEX_BITS-1:0] match_ahead;
  logic [INDEX_BITS-1:0] oldest_index_next;
  logic [INDEX_BITS-1:0] issue_index_next;
  logic [INDEX_BITS-1:0] match_index_next;
  logic [9:0]            oldest_flow_next;
  logic [2:0]            oldest_bank_next;
  logic [9:0]            issue_flow_next;
  logic [2:0]            issue_bank_next;
  logic                  issue_recorded_next;
  logic [9:0]            match_flow_next;
  logic                  match_equal_next;
  logic [3:0]            nonzero_next;
  logic [1:0]            slot;
  logic [1:0]            slot_next;

  // a granted return and an idle close never meet, since one needs a length
  // or a recorded bit and the other neither
  assign advance = (return_request && return_grant) || (idle_close && !close_valid);
  assign issue_ahead = step(issue_index_q, COUNT_BITS'(1));
  assign match_ahead = step(match_index_q, COUNT_BITS'(1));
  assign slot = queue_head_q + issued_q[1:0];

  always_comb begin
    logic       first_recorded;
    logic       oldest_recorded;
    logic       oldest_ahead_recorded;
    logic       issue_recorded;
    logic       issue_ahead_recorded;
    logic [9:0] oldest_flow_kept;
    logic [9:0] issue_flow_kept;
    logic [9:0] match_flow_kept;
    logic       oldest_recorded_kept;
    logic       issue_recorded_kept;
    logic       match_equal_kept;
    logic       oldest_allocated;
    logic       issue_allocated;
    logic       match_allocated;

    // recorded bits after this cycle's admit
    first_recorded = recorded_q[0] || (admit_hit[0] && admit_record);
    oldest_recorded = recorded_q[oldest_q] || (admit_hit[oldest_q] && admit_record);
    oldest_ahead_recorded = recorded_q[oldest_next] || (admit_hit[oldest_next] && admit_record);
    issue_recorded = issue_recorded_q || (admit_hit[issue_index_q] && admit_record);
    issue_ahead_recorded = recorded_q[issue_ahead] || (admit_hit[issue_ahead] && admit_record);

    // positions in the next cycle, and their entries unless allocated now
    // positions in the next cycle, their entries unless allocated now, and
    // whether the allocation meets them
    if (restart) begin
      oldest_index_next = '0;
      oldest_flow_kept = flow_q[0];
      oldest_recorded_kept = first_recorded;
      oldest_allocated = allocate_index == '0;
    end else if (closes) begin
      oldest_index_next = oldest_next;
      oldest_flow_kept = flow_q[oldest_next];
      oldest_recorded_kept = oldest_ahead_recorded;
      oldest_allocated = allocate_index == oldest_next;
    end else begin
      oldest_index_next = oldest_q;
      oldest_flow_kept = oldest_flow_q;
      oldest_recorded_kept = oldest_recorded;
      oldest_allocated = allocate_index == oldest_q;
    end

    if (restart || close_failed) begin
      issue_index_next = oldest_index_next;
      issue_flow_kept = oldest_flow_kept;
      issue_recorded_kept = oldest_recorded_kept;
      issue_allocated = oldest_allocated;
    end else if (advance) begin
      issue_index_next = issue_ahead;
      issue_flow_kept = flow_q[issue_ahead];
      issue_recorded_kept = issue_ahead_recorded;
      issue_allocated = allocate_index == issue_ahead;
    end else begin
      issue_index_next = issue_index_q;
      issue_flow_kept = issue_flow_q;
      issue_recorded_kept = issue_recorded;
      issue_allocated = allocate_index == issue_index_q;
    end

    // the return's flow is compared here, in the cycle before the match
    if (restart) begin
      match_index_next = '0;
      match_flow_kept = flow_q[0];
      match_equal_kept = flow_q[0] == ret_flow;
      match_allocated = allocate_index == '0;
    end else if (match) begin
      match_index_next = match_ahead;
      match_flow_kept = flow_q[match_ahead];
      match_equal_kept = flow_q[match_ahead] == ret_flow;
      match_allocated = allocate_index == match_ahead;
    end else begin
      match_index_next = match_index_q;
      match_flow_kept = match_flow_q;
      match_equal_kept = match_flow_q == ret_flow;
      match_allocated = allocate_index == match_index_q;
    end

    // this cycle's allocation
    if (issue && oldest_allocated) begin
      oldest_flow_next = head;
      oldest_bank_next = lookup_bank;
    end else begin
      oldest_flow_next = oldest_flow_kept;
      oldest_bank_next = bank_of(oldest_flow_kept);
    end
    if (issue && issue_allocated) begin
      issue_flow_next = head;
      issue_bank_next = lookup_bank;
      issue_recorded_next = 1'b0;
    end else begin
      issue_flow_next = issue_flow_kept;
      issue_bank_next = bank_of(issue_flow_kept);
      issue_recorded_next = issue_recorded_kept;
    end
    if (issue && match_allocated) begin
      match_flow_next = head;
      match_equal_next = head == ret_flow;
    end else begin
      match_flow_next = match_flow_kept;
      match_equal_next = match_equal_kept;
    end

    // lengths after this cycle's return, and the return position among them
    for (int k = 0; k < 4; k++) begin
      nonzero_next[k] = (ret_valid && write_position == 2'(k)) ? ret_length != 16'd0 : nonzero_q[k];
    end
    if (restart) begin
      slot_next = '0;
    end else if (close_failed) begin
      slot_next = queue_head_q + 2'(closes);
    end else begin
      slot_next = slot + 2'(advance);
    end
  end

  always_ff @(posedge clk) begin
    issue_index_q <= issue_index_next;
    issue_flow_q <= issue_flow_next;
    issue_bank_q <= issue_bank_next;
    issue_recorded_q <= issue_recorded_next;
    issue_nonzero_q <= nonzero_next[slot_next];
    match_index_q <= match_index_next;
    match_flow_q <= match_flow_next;
    match_equal_q <= match_equal_next;
    oldest_flow_q <= oldest_flow_next;
    oldest_bank_q <= oldest_bank_next;
  end

  // valid entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (restart || (closes && oldest_q == INDEX_BITS'(i))) begin
        valid_q[i] <= 1'b0;
      end else if (issue && allocate_index == INDEX_BITS'(i)) begin
        valid_q[i] <= 1'b1;
      end
    end
  end

  assign oldest_flow = oldest_flow_q;
  assign oldest_bank = oldest_bank_q;
  assign oldest_crossings = crossings_q[oldest_q];
  assign entry_flow = flow_q;
  assign entry_recorded = recorded_q;

  // credits, one pulse a cycle
  logic [2:0] owed_q;
  logic [2:0] owed_sum;

  assign owed_sum = owed_q + 3'(closes) + 3'(stray);

  always_ff @(posedge clk) begin
    if (restart) begin
      owed_q <= '0;
      ret_credit <= 1'b0;
    end else begin
      owed_q <= owed_sum - 3'(owed_sum != 3'd0);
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

  // the look-ahead registers against the entries that the pointers select,
  // only where the position holds a look-up or a return, because entries and
  // lengths are not reset
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      assert (issue_index_q == step(oldest_q, COUNT_BITS'(issued_q)));
      assert (match_index_q == step(oldest_q, COUNT_BITS'(matched_q)));
      if (COUNT_BITS'(issued_q) < used_q) begin
        assert (issue_flow_q == flow_q[step(oldest_q, COUNT_BITS'(issued_q))]);
        assert (issue_bank_q == bank_of(flow_q[step(oldest_q, COUNT_BITS'(issued_q))]));
        assert (issue_recorded_q == recorded_q[step(oldest_q, COUNT_BITS'(issued_q))]);
      end
      if (candidate) begin
        assert (issue_nonzero_q == (lengths[issued_q[1:0]] != 16'd0));
      end
      if (awaited) begin
        assert (match_flow_q == flow_q[step(oldest_q, COUNT_BITS'(matched_q))]);
      end
      if (input_valid_q && awaited) begin
        assert (match_equal_q == (match_flow_q == input_flow_q));
      end
      if (used_q != '0) begin
        assert (oldest_flow_q == flow_q[oldest_q]);
        assert (oldest_bank_q == bank_of(flow_q[oldest_q]));
      end
      for (int i = 0; i < ENTRIES; i++) begin
        logic [INDEX_BITS-1:0] distance;
        distance = INDEX_BITS'(i) - oldest_q;
        if (INDEX_BITS'(i) < oldest_q) begin
          distance = distance + INDEX_BITS'(ENTRIES);
        end
        assert (valid_q[i] == ({1'b0, distance} < (INDEX_BITS + 1)'(used_q)));
      end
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
