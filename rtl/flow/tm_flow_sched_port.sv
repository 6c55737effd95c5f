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
  logic [INDEX_BITS-1:0]   allocate_index;
  logic [INDEX_BITS-1:0]   match_index;
  logic [INDEX_BITS-1:0]   issue_index;
  logic                    full;

  assign allocate_index = step(oldest_q, used_q);
  assign match_index = step(oldest_q, COUNT_BITS'(matched_q));
  assign issue_index = step(oldest_q, COUNT_BITS'(issued_q));
  assign full = used_q == COUNT_BITS'(ENTRIES);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [INDEX_BITS-1:0] distance;
      distance = INDEX_BITS'(i) - oldest_q;
      if (INDEX_BITS'(i) < oldest_q) begin
        distance = distance + INDEX_BITS'(ENTRIES);
      end
      entry_valid[i] = {1'b0, distance} < (INDEX_BITS + 1)'(used_q);
    end
  end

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

  assign awaited = used_q != COUNT_BITS'(matched_q);
  assign match = input_valid_q && awaited && flow_q[match_index] == input_flow_q;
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
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lengths[k] = queue_q[queue_head_q + 2'(k)];
    end
  end

  // the oldest return that is neither in the pipeline nor closed, also in
  // the cycle in which it matches
  logic            candidate;
  logic [15:0]     candidate_length;
  logic            closes;

  assign candidate = issued_q != matched_q || match;
  assign candidate_length = lengths[issued_q[1:0]];
  assign return_flow = flow_q[issue_index];
  assign return_bank = bank_of(return_flow);
  // The admit in A3 holds the read only when it writes the word, which would
  // meet the read at the macro, and it holds an idle close whatever it does.
  // Its registers tell whether it writes a queued word, and a flow in flight
  // also takes the first length recorded in the flight.
  assign return_held = candidate && admit_valid && admit_flow == return_flow
                    && (admit_pending_write
                        || (!recorded_q[issue_index] && (admit_packet || candidate_length == 16'd0)));
  assign return_request = candidate && !return_held && !clearing
                       && (candidate_length != 16'd0 || recorded_q[issue_index]);
  assign idle_request = candidate && !return_held && !clearing && issued_q == 3'd0
                     && candidate_length == 16'd0 && !recorded_q[issue_index];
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

  assign oldest_flow = flow_q[oldest_q];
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

  // a flow is in at most one entry
  always_ff @(posedge clk) begin
    if (checking_q && !restart && issue) begin
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(entry_valid[i] && flow_q[i] == head));
      end
    end
  end

endmodule
