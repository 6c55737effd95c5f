module tm_queue #(
  parameter int SORTER_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]  scan_out,
  input  logic [14:0] bist_cmd,
  output logic [4:0]  bist_fail,
  input  logic        hold,
  input  logic        flush,
  output logic        clearing,
  output logic        idle,
  input  logic        enq_valid,
  input  logic [9:0]  enq_flow,
  input  logic [17:0] enq_tag,
  output logic        enq_credit,
  output logic        lku_valid,
  output logic [9:0]  lku_flow,
  input  logic        lku_credit,
  input  logic        lkr_valid,
  input  logic [9:0]  lkr_flow,
  input  logic [15:0] lkr_length,
  output logic        dep_valid,
  input  logic        dep_ready,
  output logic [9:0]  dep_flow,
  output logic [15:0] dep_length
);

  localparam int COUNT_BITS = $clog2(SORTER_ENTRIES + 1);

  // input registers
  logic        rst_n_q;
  logic        flush_q;
  logic        hold_q;
  logic [14:0] bist_cmd_q;
  logic        restart;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    if (!rst_n_q) begin
      flush_q <= 1'b0;
      hold_q <= 1'b0;
      bist_cmd_q <= '0;
    end else begin
      flush_q <= flush;
      hold_q <= hold;
      bist_cmd_q <= bist_cmd;
    end
  end

  assign restart = !rst_n_q || flush_q;

  // enqueue buffer
  logic        head_valid;
  logic [27:0] head;
  logic        take;

  tm_queue_enq_buffer u_enq_buffer (
    .clk         (clk),
    .restart     (restart),
    .clearing    (clearing),
    .write       (enq_valid),
    .write_entry ({enq_tag, enq_flow}),
    .pop         (take),
    .head_valid  (head_valid),
    .head        (head),
    .credit      (enq_credit)
  );

  // sorter
  logic                  pop;
  logic                  insert;
  logic                  insert_root;
  logic [27:0]           root;
  logic [27:0]           sorter_head;
  logic [27:0]           spill;
  logic                  sorter_empty;
  logic                  sorter_full;
  logic [COUNT_BITS-1:0] sorter_count;

  tm_queue_sorter #(
    .ENTRIES (SORTER_ENTRIES)
  ) u_sorter (
    .clk         (clk),
    .restart     (restart),
    .pop         (pop),
    .insert      (insert),
    .insert_root (insert_root),
    .entry       (head),
    .root        (root),
    .head        (sorter_head),
    .spill       (spill),
    .empty       (sorter_empty),
    .full        (sorter_full),
    .count       (sorter_count)
  );

  // decisions
  logic        dequeue_ok;
  logic        root_ready;
  logic        heap_empty;
  logic        heap_full;
  logic        insert_ok;
  logic        sift_ok;
  logic        issue;
  logic        issue_insert;
  logic        issue_delete;
  logic [27:0] issue_entry;

  tm_queue_control #(
    .SORTER_ENTRIES (SORTER_ENTRIES)
  ) u_control (
    .clearing     (clearing),
    .head_valid   (head_valid),
    .head         (head),
    .take         (take),
    .sorter_empty (sorter_empty),
    .sorter_full  (sorter_full),
    .sorter_count (sorter_count),
    .spill        (spill),
    .pop          (pop),
    .insert       (insert),
    .insert_root  (insert_root),
    .dequeue_ok   (dequeue_ok),
    .root         (root),
    .root_ready   (root_ready),
    .heap_empty   (heap_empty),
    .heap_full    (heap_full),
    .insert_ok    (insert_ok),
    .sift_ok      (sift_ok),
    .issue        (issue),
    .issue_insert (issue_insert),
    .issue_delete (issue_delete),
    .issue_entry  (issue_entry)
  );

  // heap
  tm_queue_heap u_heap (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .restart      (restart),
    .test_mode    (test_mode),
    .bist_cmd     (bist_cmd_q),
    .bist_fail    (bist_fail),
    .clearing     (clearing),
    .issue        (issue),
    .issue_insert (issue_insert),
    .issue_delete (issue_delete),
    .issue_entry  (issue_entry),
    .root         (root),
    .root_ready   (root_ready),
    .empty        (heap_empty),
    .full         (heap_full),
    .insert_ok    (insert_ok),
    .sift_ok      (sift_ok)
  );

  // look-ups and departures
  tm_queue_lookup u_lookup (
    .clk           (clk),
    .restart       (restart),
    .clearing      (clearing),
    .hold          (hold_q),
    .dequeue       (pop),
    .dequeue_flow  (sorter_head[9:0]),
    .dequeue_ok    (dequeue_ok),
    .lku_valid     (lku_valid),
    .lku_flow      (lku_flow),
    .lku_credit    (lku_credit),
    .lkr_valid     (lkr_valid),
    .lkr_flow      (lkr_flow),
    .lkr_length    (lkr_length),
    .dep_valid     (dep_valid),
    .dep_ready     (dep_ready),
    .dep_flow      (dep_flow),
    .dep_length    (dep_length),
    .idle          (idle)
  );

  // the chains are stitched after synthesis
  assign scan_out = 3'b000;

endmodule
