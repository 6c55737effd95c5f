module tm_flow_sched_return
  import tm_flow_sched_pkg::*;
#(
  localparam int SLOTS = 3
) (
  input  logic                  clk,
  input  logic                  restart,

  // returns granted a read in R0, at most three and one a port
  input  logic [3:0]            grant,
  input  logic [3:0][2:0]       grant_bank,

  // ports: queued lengths from the oldest on, the oldest entry
  input  logic [3:0][3:0][15:0] lengths,
  input  logic [3:0][9:0]       oldest_flow,
  input  logic [3:0][9:0]       second_flow,
  input  logic [3:0][1:0]       oldest_crossings,
  input  logic [3:0][17:0]      vtime,

  // words at the macro outputs
  input  logic [7:0][63:0]      bank_rdata,

  // deficits that the admit lane's write adds to a word in the macro
  input  logic                  added_valid,
  input  logic [9:0]            added_flow,
  input  logic [11:0]           added_deficit,

  // what a close may not meet in this cycle
  input  logic                  admit_write_valid,
  input  logic [9:0]            admit_write_flow,
  input  logic                  admit_write_merge,
  input  logic                  admit_merge_adds,
  input  logic [9:0]            admit_next_flow,
  input  logic                  admit_arriving_read,
  input  logic [9:0]            admit_arriving_flow,
  input  logic                  admit_enq_valid,
  input  logic [1:0]            admit_enq_port,
  input  logic [3:0]            credit_spare,

  // closes in R4, and closes that failed, whose port reads again
  output logic [3:0]            close_valid,
  output logic [3:0]            close_failed,
  output logic [3:0][17:0]      close_tag,
  output logic [3:0][15:0]      close_head,
  output logic [3:0]            close_head_write,
  output logic [3:0][11:0]      close_deficit,
  output logic [7:0]            close_banks,

  // the admit's write carried by a close of its flow
  output logic                  merged,

  // a close that hands its word to the admit of its flow in A0, with the
  // word's class and port
  output logic                  handed_valid,
  output logic [3:0]            handed_class,
  output logic [1:0]            handed_port,

  // every flow in R4, for the readers that keep away from its write
  output logic [3:0]            pending_valid,

  output logic                  busy
);

  // slots in each stage, with the port and the bank of the read
  logic [SLOTS-1:0]       r1_valid_q;
  logic [SLOTS-1:0][1:0]  r1_port_q;
  logic [SLOTS-1:0][2:0]  r1_bank_q;
  logic [SLOTS-1:0]       r2_valid_q;
  logic [SLOTS-1:0][1:0]  r2_port_q;
  logic [SLOTS-1:0][2:0]  r2_bank_q;
  logic [SLOTS-1:0]       r3_valid_q;
  logic [SLOTS-1:0][1:0]  r3_port_q;
  logic [SLOTS-1:0][16:0] r3_charge_q;
  logic [SLOTS-1:0][7:0]  r3_weight_q;
  logic [SLOTS-1:0][3:0]  r3_class_q;
  logic [SLOTS-1:0][17:0] r3_prev_q;
  logic [SLOTS-1:0]       r4_valid_q;
  logic [SLOTS-1:0][1:0]  r4_port_q;
  logic [SLOTS-1:0][15:0] r4_increment_q;
  logic [SLOTS-1:0][17:0] r4_prev_q;

  // R0 gives the granted ports the slots in port order
  logic [SLOTS-1:0]       r0_valid;
  logic [SLOTS-1:0][1:0]  r0_port;
  logic [SLOTS-1:0][2:0]  r0_bank;

  always_comb begin
    int taken;
    taken = 0;
    r0_valid = '0;
    r0_port = '0;
    r0_bank = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p] && taken < SLOTS) begin
        r0_valid[taken] = 1'b1;
        r0_port[taken] = 2'(p);
        r0_bank[taken] = grant_bank[p];
        taken = taken + 1;
      end
    end
  end

  // deficits added in the last three cycles
  // A close in R4 read its word four cycles before, and no admit of its flow
  // writes in the cycle of the read, so the additions of its flow in the
  // three cycles before R4 are exactly the ones that its increment did not
  // charge. Their sum is formed in R3 from the two kept here and the
  // admit's report of that cycle.
  logic [1:0]       added_valid_q;
  logic [1:0][9:0]  added_flow_q;
  logic [1:0][11:0] added_deficit_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      added_valid_q <= '0;
    end else begin
      added_valid_q <= {added_valid_q[0], added_valid};
    end
  end

  always_ff @(posedge clk) begin
    added_flow_q <= {added_flow_q[0], added_flow};
    added_deficit_q <= {added_deficit_q[0], added_deficit};
  end

  // R3 close look-ahead
  // A slot in R3 reaches R4 only if the port's return in R4, if any, closes
  // and moves the ring, so its flow in R4 is the port's second entry when an
  // older return of the port stands in R4 and its oldest otherwise. Both are
  // compared with the additions, and that choice selects the results.
  logic [SLOTS-1:0][9:0]  r3_flow;
  logic [SLOTS-1:0][11:0] r3_added;
  logic [SLOTS-1:0][11:0] r4_added_q;
  logic [SLOTS-1:0]       r4_next_flow_q;
  logic [SLOTS-1:0]       r4_next_bank_q;
  logic [SLOTS-1:0]       r4_read_q;
  logic [3:0]             r4_class_q;
  logic [3:0][2:0]        oldest_added;
  logic [3:0][2:0]        second_added;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      oldest_added[p] = {added_valid_q[1] && added_flow_q[1] == oldest_flow[p],
                         added_valid_q[0] && added_flow_q[0] == oldest_flow[p],
                         added_valid && added_flow == oldest_flow[p]};
      second_added[p] = {added_valid_q[1] && added_flow_q[1] == second_flow[p],
                         added_valid_q[0] && added_flow_q[0] == second_flow[p],
                         added_valid && added_flow == second_flow[p]};
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic        behind;
      logic [2:0]  found;
      logic [13:0] total;
      behind = 1'b0;
      for (int t = 0; t < SLOTS; t++) begin
        behind = behind || (r4_valid_q[t] && r4_port_q[t] == r3_port_q[s]);
      end
      r3_flow[s] = behind ? second_flow[r3_port_q[s]] : oldest_flow[r3_port_q[s]];
      found = behind ? second_added[r3_port_q[s]] : oldest_added[r3_port_q[s]];
      total = '0;
      if (found[0]) begin
        total = total + {2'd0, added_deficit};
      end
      for (int k = 0; k < 2; k++) begin
        if (found[k + 1]) begin
          total = total + {2'd0, added_deficit_q[k]};
        end
      end
      r3_added[s] = deficit_sum(total);
    end
  end

  // the class of the slot whose flow the next admit reads, of which there is
  // one at most, since the slots name different ports
  logic [SLOTS-1:0] r3_read;
  logic [3:0]       r3_read_class;

  always_comb begin
    r3_read_class = '0;
    for (int s = 0; s < SLOTS; s++) begin
      r3_read[s] = r3_valid_q[s] && admit_arriving_read && admit_arriving_flow == r3_flow[s];
      r3_read_class = r3_read_class | ({4{r3_read[s]}} & r3_class_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      r4_added_q[s] <= r3_added[s];
      r4_next_flow_q[s] <= admit_next_flow == r3_flow[s];
      r4_next_bank_q[s] <= bank_of(admit_next_flow) == bank_of(r3_flow[s]);
      r4_read_q[s] <= r3_read[s];
    end
    r4_class_q <= r3_read_class;
  end

  // R4 close
  // a slot that cannot close fails, and every younger return of its port is
  // cancelled with it, so that the port's returns close in order
  // The admit of the slot's flow in A0 would read the word in the cycle of
  // the close, and that read would meet the close's write at the macro. A
  // slot that can close therefore hands the admit its word instead, and the
  // admit leaves the read out. The admit lane's A3 then holds the dropped
  // arrival that let R0 go, so only the credits can fail such a close, and
  // they come from registers.
  // An admit of the slot's flow that keeps the weight gives its write to the
  // close, which adds the admit's deficit. The close writes the head, since
  // an admit records only beside a return whose length is not zero.
  logic [SLOTS-1:0]       ready;
  logic [SLOTS-1:0]       carries;
  logic [SLOTS-1:0][9:0]  flow;
  logic [SLOTS-1:0][2:0]  bank;
  logic [SLOTS-1:0][11:0] after;
  logic [3:0]             failed;
  logic [SLOTS-1:0]       handed;

  always_comb begin
    failed = '0;
    handed_valid = 1'b0;
    handed_port = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [13:0] left;
      flow[s] = oldest_flow[r4_port_q[s]];
      bank[s] = bank_of(flow[s]);
      left = {2'd0, r4_added_q[s]};
      carries[s] = admit_write_merge && r4_next_flow_q[s];
      if (admit_merge_adds && r4_next_flow_q[s]) begin
        left = left + {2'd0, added_deficit};
      end
      after[s] = deficit_sum(left);
      ready[s] = !(admit_write_valid && r4_next_bank_q[s] && !carries[s])
              && !(admit_enq_valid && admit_enq_port == r4_port_q[s])
              && credit_spare[r4_port_q[s]];
      if (r4_valid_q[s] && !ready[s]) begin
        failed[r4_port_q[s]] = 1'b1;
      end
      handed[s] = r4_valid_q[s] && r4_read_q[s] && credit_spare[r4_port_q[s]];
      handed_valid = handed_valid || handed[s];
      handed_port = handed_port | ({2{handed[s]}} & r4_port_q[s]);
    end
  end

  assign handed_class = r4_class_q;

  always_comb begin
    close_valid = '0;
    close_tag = '0;
    close_head = '0;
    close_head_write = '0;
    close_deficit = '0;
    close_banks = '0;
    pending_valid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0]  port;
      logic [17:0] now;
      logic [17:0] prev;
      logic [17:0] next_tag;
      logic        stale;
      logic [15:0] head;
      // verilator lint_off UNUSEDSIGNAL
      logic [3:0][15:0] queued;
      // verilator lint_on UNUSEDSIGNAL
      port = r4_port_q[s];
      now = vtime[port];
      prev = r4_prev_q[s];
      queued = lengths[port];
      head = queued[0];
      stale = oldest_crossings[port] == 2'd2 || stale_distance(now, prev);
      next_tag = stale ? now : later_of(prev + {2'b00, r4_increment_q[s]}, now);
      // the deficit leaves ahead of the close's late ready, and a port
      // writer takes it only when its port closes
      if (r4_valid_q[s]) begin
        pending_valid[port] = 1'b1;
        close_deficit[port] = after[s];
        if (ready[s]) begin
          close_valid[port] = 1'b1;
          close_tag[port] = next_tag;
          close_head[port] = head;
          close_head_write[port] = head != 16'd0;
          close_banks[bank[s]] = 1'b1;
        end
      end
    end
  end

  assign close_failed = failed;

  always_comb begin
    merged = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      merged = merged || (r4_valid_q[s] && ready[s] && carries[s]);
    end
  end

  // R2 takes the word at the macro output
  // the next head is the returned length unless it is zero, and then the
  // length recorded in the word. Older returns of the port stand in R3 and
  // R4, and the slot's length follows theirs in the port's queue.
  logic [SLOTS-1:0]       r2_keep;
  logic [SLOTS-1:0][16:0] r2_charge;
  logic [SLOTS-1:0][7:0]  r2_weight;
  logic [SLOTS-1:0][3:0]  r2_class;
  logic [SLOTS-1:0][17:0] r2_prev;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      // verilator lint_off UNUSEDSIGNAL
      word_t       word;
      // verilator lint_on UNUSEDSIGNAL
      logic [1:0]  older;
      logic [15:0] returned;
      logic [15:0] next_head;
      logic [3:0][15:0] queued;
      word = word_t'(bank_rdata[r2_bank_q[s]]);
      older = '0;
      for (int t = 0; t < SLOTS; t++) begin
        older = older + 2'(r3_valid_q[t] && r3_port_q[t] == r2_port_q[s])
                      + 2'(r4_valid_q[t] && r4_port_q[t] == r2_port_q[s]);
      end
      queued = lengths[r2_port_q[s]];
      returned = queued[older];
      next_head = (returned != 16'd0) ? returned : word.head;
      r2_keep[s] = r2_valid_q[s] && !failed[r2_port_q[s]];
      r2_charge[s] = charge(next_head, word.deficit);
      r2_weight[s] = word.weight;
      r2_class[s] = word.class_id;
      r2_prev[s] = word.tag;
    end
  end

  // stages advance in every cycle
  always_ff @(posedge clk) begin
    if (restart) begin
      r1_valid_q <= '0;
      r2_valid_q <= '0;
      r3_valid_q <= '0;
      r4_valid_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        r1_valid_q[s] <= r0_valid[s] && !failed[r0_port[s]];
        r2_valid_q[s] <= r1_valid_q[s] && !failed[r1_port_q[s]];
        r3_valid_q[s] <= r2_keep[s];
        r4_valid_q[s] <= r3_valid_q[s] && !failed[r3_port_q[s]];
      end
    end
  end

  always_ff @(posedge clk) begin
    r1_port_q <= r0_port;
    r1_bank_q <= r0_bank;
    r2_port_q <= r1_port_q;
    r2_bank_q <= r1_bank_q;
    r3_port_q <= r2_port_q;
    r3_charge_q <= r2_charge;
    r3_weight_q <= r2_weight;
    r3_class_q <= r2_class;
    r3_prev_q <= r2_prev;
    r4_port_q <= r3_port_q;
    r4_prev_q <= r3_prev_q;
    for (int s = 0; s < SLOTS; s++) begin
      r4_increment_q[s] <= saturate(product(r3_charge_q[s], factor_of(r3_weight_q[s])));
    end
  end

  assign busy = |r1_valid_q || |r2_valid_q || |r3_valid_q || |r4_valid_q;

  // checks start at the first reset
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (restart) begin
      checking_q <= 1'b1;
    end
  end

  // the look-ahead of R3 against the slot's flow in R4
  // r4_flow_q loads only these checks, so synthesis leaves it out
  logic [SLOTS-1:0][9:0] r4_flow_q;

  always_ff @(posedge clk) begin
    r4_flow_q <= r3_flow;
  end

  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (r4_valid_q[s]) begin
          assert (r4_flow_q[s] == flow[s]);
          assert (r4_next_flow_q[s] == (admit_write_flow == flow[s]));
        end
      end
    end
  end

  // a close that hands its word lands
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      for (int s = 0; s < SLOTS; s++) begin
        assert (!(handed[s] && !ready[s]));
      end
    end
  end

  // the slots of one stage name different ports and banks
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      assert (32'($countones(grant)) <= SLOTS);
      for (int s = 0; s < SLOTS; s++) begin
        for (int t = s + 1; t < SLOTS; t++) begin
          assert (!(r4_valid_q[s] && r4_valid_q[t] && (r4_port_q[s] == r4_port_q[t] || bank[s] == bank[t])));
        end
      end
    end
  end

endmodule
