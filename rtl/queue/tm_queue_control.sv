module tm_queue_control #(
  parameter int SORTER_ENTRIES = 16,
  parameter int LOW_MARK = 2
) (
  input  logic        clearing,
  input  logic        head_valid,
  input  logic [27:0] head,
  output logic        take,
  input  logic        sorter_empty,
  input  logic        sorter_full,
  input  logic [$clog2(SORTER_ENTRIES+1)-1:0] sorter_count,
  input  logic [27:0] spill,
  output logic        pop,
  output logic        insert,
  output logic        insert_root,
  input  logic        dequeue_ok,
  input  logic [27:0] root,
  input  logic        root_ready,
  input  logic        heap_empty,
  input  logic        heap_full,
  input  logic        insert_ok,
  input  logic        sift_ok,
  output logic        issue,
  output logic        issue_insert,
  output logic        issue_delete,
  output logic [27:0] issue_entry
);

  localparam int COUNT_BITS = $clog2(SORTER_ENTRIES + 1);

  logic head_before_root;
  logic full_after;
  logic low;

  tm_queue_order u_root (
    .first   (head),
    .second  (root),
    .earlier (head_before_root)
  );

  // a dequeue goes first, so an enqueue in the same cycle sees the sorter without its head
  assign pop = dequeue_ok && !sorter_empty;
  assign full_after = sorter_full && !pop;
  assign low = (sorter_count - COUNT_BITS'(pop)) < COUNT_BITS'(LOW_MARK);

  always_comb begin
    take = 1'b0;
    insert = 1'b0;
    insert_root = 1'b0;
    issue = 1'b0;
    issue_insert = 1'b0;
    issue_delete = 1'b0;
    issue_entry = head;
    if (head_valid && !clearing) begin
      if (full_after) begin
        // the sorter pushes out its latest entry, which may be the new one
        if (insert_ok && !heap_full) begin
          take = 1'b1;
          insert = 1'b1;
          issue = 1'b1;
          issue_insert = 1'b1;
          issue_entry = spill;
        end
      end else if (heap_empty) begin
        take = 1'b1;
        insert = 1'b1;
      end else if (root_ready) begin
        if (head_before_root) begin
          take = 1'b1;
          insert = 1'b1;
        end else if (sift_ok) begin
          // replace: the root moves to the sorter's tail and the enqueue takes its place
          take = 1'b1;
          insert = 1'b1;
          insert_root = 1'b1;
          issue = 1'b1;
        end
      end
    end else if (!clearing && !heap_empty && low && root_ready && sift_ok) begin
      insert = 1'b1;
      insert_root = 1'b1;
      issue = 1'b1;
      issue_delete = 1'b1;
    end
  end

endmodule
