module tm_queue_heap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_mode,
  input  logic [14:0] bist_cmd,
  output logic [4:0]  bist_fail,
  output logic        clearing,
  input  logic        issue,
  input  logic        issue_insert,
  input  logic        issue_delete,
  input  logic [27:0] issue_entry,
  output logic [27:0] root,
  output logic        root_ready,
  output logic        empty,
  output logic        full,
  output logic        insert_ok,
  output logic        sift_ok
);

  // root and levels 2 to 6 by heap index, a zero count marking an empty node
  logic [27:0] root_q;
  logic        root_used_q;
  logic [27:0] node_entry [2:63];
  logic [8:0]  node_count [2:63];
  logic [9:0]  size_q;

  // stages P2 to P6, each with its node one level above its pair
  logic        stage_valid [2:6];
  logic        stage_insert [2:6];
  logic        stage_delete [2:6];
  logic [27:0] stage_value [2:6];
  logic [3:0]  stage_node [2:6];

  logic        stage_go [2:6];
  logic        stage_right [2:6];
  logic        stage_continue [2:6];
  logic [27:0] stage_next [2:6];
  logic [27:0] stage_hole_entry [2:6];
  logic [9:0]  stage_hole_count [2:6];
  logic [27:0] stage_child_entry [2:6];
  logic [8:0]  stage_child_count [2:6];

  logic advance;

  // root compare of an insert
  logic        value_before_root;
  logic        root_swap;
  logic [27:0] root_carry;

  tm_queue_order u_root (
    .first   (stage_value[2]),
    .second  (root_q),
    .earlier (value_before_root)
  );

  assign root_swap = stage_insert[2] && value_before_root;
  assign root_carry = root_swap ? root_q : stage_value[2];

  // one stage for each pair level
  for (genvar L = 2; L <= 6; L++) begin : g_level
    localparam int COUNT_BITS = 11 - L;
    localparam int FIRST = 1 << (L - 1);

    logic [5:0]            left_index;
    logic [5:0]            right_index;
    logic [27:0]           carry;
    logic                  force_swap;
    logic [COUNT_BITS:0]   hole_count_level;
    logic [COUNT_BITS-1:0] child_count_level;

    assign left_index = 6'(FIRST + 2 * int'(stage_node[L]));
    assign right_index = left_index + 1'b1;

    if (L == 2) begin : g_root
      assign carry = root_carry;
      assign force_swap = root_swap;
    end else begin : g_inner
      assign carry = stage_value[L];
      assign force_swap = 1'b0;
    end

    tm_queue_heap_step #(
      .COUNT_BITS (COUNT_BITS)
    ) u_step (
      .insert      (stage_insert[L]),
      .delete      (stage_delete[L]),
      .value       (stage_value[L]),
      .carry       (carry),
      .force_swap  (force_swap),
      .left_entry  (node_entry[left_index]),
      .left_count  (node_count[left_index][COUNT_BITS-1:0]),
      .right_entry (node_entry[right_index]),
      .right_count (node_count[right_index][COUNT_BITS-1:0]),
      .right_side  (stage_right[L]),
      .go          (stage_go[L]),
      .hole_entry  (stage_hole_entry[L]),
      .hole_count  (hole_count_level),
      .child_entry (stage_child_entry[L]),
      .child_count (child_count_level),
      .next_value  (stage_next[L])
    );

    assign stage_hole_count[L] = 10'(hole_count_level);
    assign stage_child_count[L] = 9'(child_count_level);

    // an insert into an empty heap stops at the root
    if (L == 2) begin : g_root_stop
      assign stage_continue[L] = stage_valid[L] && stage_go[L] && (root_used_q || !stage_insert[L]);
    end else begin : g_inner_stop
      assign stage_continue[L] = stage_valid[L] && stage_go[L];
    end
  end

  // SRAM levels
  logic        sram_hole_write;
  logic [4:0]  sram_hole_node;
  logic [27:0] sram_hole_entry;
  logic [4:0]  sram_hole_count;
  logic [6:1]  ahead_valid;
  logic [6:1]  ahead_insert;
  logic [3:0]  ahead_node [6:1];

  tm_queue_heap_sram u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .test_mode    (test_mode),
    .bist_cmd     (bist_cmd),
    .bist_fail    (bist_fail),
    .clearing     (clearing),
    .ahead_valid  (ahead_valid),
    .ahead_insert (ahead_insert),
    .ahead_node   (ahead_node),
    .enter        (advance && stage_continue[6]),
    .enter_request (advance && stage_valid[6]),
    .enter_insert (stage_insert[6]),
    .enter_delete (stage_delete[6]),
    .enter_value  (stage_next[6]),
    .enter_node   ({stage_node[6], stage_right[6]}),
    .hole_write   (sram_hole_write),
    .hole_node    (sram_hole_node),
    .hole_entry   (sram_hole_entry),
    .hole_count   (sram_hole_count)
  );

  // P6 waits while its operation may not enter the SRAM levels, and P2 to P5 wait with it. The
  // check is made a cycle ahead and registered, because the wait fans out to every stage and node.
  logic block_q;
  logic block_stay;
  logic block_left;
  logic block_right;

  tm_queue_heap_check u_check_stay (
    .valid       (stage_valid[6]),
    .insert      (stage_insert[6]),
    .node        (stage_node[6]),
    .slot_valid  (ahead_valid),
    .slot_insert (ahead_insert),
    .slot_node   (ahead_node),
    .block       (block_stay)
  );

  tm_queue_heap_check u_check_left (
    .valid       (stage_valid[5]),
    .insert      (stage_insert[5]),
    .node        ({stage_node[5][2:0], 1'b0}),
    .slot_valid  (ahead_valid),
    .slot_insert (ahead_insert),
    .slot_node   (ahead_node),
    .block       (block_left)
  );

  tm_queue_heap_check u_check_right (
    .valid       (stage_valid[5]),
    .insert      (stage_insert[5]),
    .node        ({stage_node[5][2:0], 1'b1}),
    .slot_valid  (ahead_valid),
    .slot_insert (ahead_insert),
    .slot_node   (ahead_node),
    .block       (block_right)
  );

  always_ff @(posedge clk) begin
    if (restart) begin
      block_q <= 1'b0;
    end else if (advance) begin
      block_q <= stage_right[5] ? block_right : block_left;
    end else begin
      block_q <= block_stay;
    end
  end

  assign advance = !block_q;

  // node writes by level: an insert writes a child of its pair, a sift-down the hole above it
  logic        child_write [2:6];
  logic [5:0]  child_index [2:6];
  logic        hole_write [2:6];
  logic [5:0]  hole_index [2:6];
  logic [27:0] hole_entry [2:6];
  logic [8:0]  hole_count [2:6];

  always_comb begin
    for (int L = 2; L <= 6; L++) begin
      child_write[L] = advance && stage_valid[L] && stage_insert[L] && (L != 2 || root_used_q);
      child_index[L] = 6'((1 << (L - 1)) + 2 * int'(stage_node[L]) + int'(stage_right[L]));
    end
    for (int L = 2; L <= 5; L++) begin
      hole_write[L] = advance && stage_valid[L+1] && !stage_insert[L+1];
      hole_index[L] = 6'((1 << (L - 1)) + int'(stage_node[L+1]));
      hole_entry[L] = stage_hole_entry[L+1];
      hole_count[L] = stage_hole_count[L+1][8:0];
    end
    hole_write[6] = sram_hole_write;
    hole_index[6] = 6'(32 + int'(sram_hole_node));
    hole_entry[6] = sram_hole_entry;
    hole_count[6] = 9'(sram_hole_count);
  end

  for (genvar n = 2; n < 64; n++) begin : g_node
    localparam int LEVEL = n >= 32 ? 6 : n >= 16 ? 5 : n >= 8 ? 4 : n >= 4 ? 3 : 2;

    always_ff @(posedge clk) begin
      if (hole_write[LEVEL] && hole_index[LEVEL] == 6'(n)) begin
        node_entry[n] <= hole_entry[LEVEL];
        node_count[n] <= hole_count[LEVEL];
      end else if (child_write[LEVEL] && child_index[LEVEL] == 6'(n)) begin
        node_entry[n] <= stage_child_entry[LEVEL];
        node_count[n] <= stage_child_count[LEVEL];
      end
      if (restart) begin
        node_count[n] <= '0;
      end
    end
  end

  // root
  always_ff @(posedge clk) begin
    if (restart) begin
      root_used_q <= 1'b0;
    end else if (advance && stage_valid[2]) begin
      if (stage_insert[2]) begin
        root_used_q <= 1'b1;
      end else begin
        root_used_q <= !stage_delete[2] || stage_go[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_valid[2]) begin
      if (!stage_insert[2]) begin
        root_q <= stage_hole_entry[2];
      end else if (!root_used_q || value_before_root) begin
        root_q <= stage_value[2];
      end
    end
  end

  // pipeline
  always_ff @(posedge clk) begin
    if (restart) begin
      for (int L = 2; L <= 6; L++) begin
        stage_valid[L] <= 1'b0;
      end
    end else if (advance) begin
      stage_valid[2] <= issue;
      for (int L = 3; L <= 6; L++) begin
        stage_valid[L] <= stage_continue[L-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_insert[2] <= issue_insert;
      stage_delete[2] <= issue_delete;
      stage_value[2] <= issue_entry;
      stage_node[2] <= '0;
      for (int L = 3; L <= 6; L++) begin
        stage_insert[L] <= stage_insert[L-1];
        stage_delete[L] <= stage_delete[L-1];
        stage_value[L] <= stage_next[L-1];
        stage_node[L] <= {stage_node[L-1][2:0], stage_right[L-1]};
      end
    end
  end

  // entries in the heap, in flight included
  always_ff @(posedge clk) begin
    if (restart) begin
      size_q <= '0;
    end else if (issue && issue_insert) begin
      size_q <= size_q + 1'b1;
    end else if (issue && issue_delete) begin
      size_q <= size_q - 1'b1;
    end
  end

  // issue rules
  assign root = root_q;
  assign root_ready = !stage_valid[2];
  assign empty = size_q == '0;
  assign full = size_q == 10'd1023;
  assign insert_ok = advance && !(stage_valid[2] && !stage_insert[2]);
  assign sift_ok = advance && !stage_valid[2];

  // registers start random in simulation, so the checks wait for the first
  // reset. The flop has no load in synthesis, which ignores assertions.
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
      assert (!(issue && !advance));
      assert (!(issue && issue_insert && full));
      assert (!(issue && issue_delete && empty));
      for (int L = 2; L <= 6; L++) begin
        assert (!(hole_write[L] && child_write[L] && hole_index[L] == child_index[L]));
      end
    end
  end

endmodule
