module tm_queue_heap_step #(
  parameter int COUNT_BITS = 4
) (
  input  logic                  insert,
  input  logic                  delete,
  input  logic [27:0]           value,
  input  logic [27:0]           carry,
  input  logic                  force_swap,
  input  logic [27:0]           left_entry,
  input  logic [COUNT_BITS-1:0] left_count,
  input  logic [27:0]           right_entry,
  input  logic [COUNT_BITS-1:0] right_count,
  output logic                  right_side,
  output logic                  go,
  output logic [27:0]           hole_entry,
  output logic [COUNT_BITS:0]   hole_count,
  output logic [27:0]           child_entry,
  output logic [COUNT_BITS-1:0] child_count,
  output logic [27:0]           next_value
);

  // compares
  logic left_first;
  logic left_before_value;
  logic right_before_value;

  tm_queue_order u_left_right (
    .first   (left_entry),
    .second  (right_entry),
    .earlier (left_first)
  );

  tm_queue_order u_left_value (
    .first   (left_entry),
    .second  (value),
    .earlier (left_before_value)
  );

  tm_queue_order u_right_value (
    .first   (right_entry),
    .second  (value),
    .earlier (right_before_value)
  );

  // sift-down: the hole takes the earlier child or the value
  logic        left_used;
  logic        right_used;
  logic        sift_right;
  logic [27:0] sift_child;
  logic        sift_child_first;
  logic        sift_go;

  assign left_used = left_count != '0;
  assign right_used = right_count != '0;
  assign sift_right = right_used && (!left_used || !left_first);
  assign sift_child = sift_right ? right_entry : left_entry;
  assign sift_child_first = sift_right ? right_before_value : left_before_value;
  assign sift_go = (left_used || right_used) && (delete || sift_child_first);
  assign hole_entry = sift_go ? sift_child : value;
  assign hole_count = {1'b0, left_count} + {1'b0, right_count} + {{COUNT_BITS{1'b0}}, !delete};

  // insert: the lighter child keeps the earlier entry
  logic                  insert_right;
  logic [COUNT_BITS-1:0] insert_count;
  logic [27:0]           insert_child;
  logic                  insert_empty;
  logic                  insert_keep;
  logic                  insert_swap;

  assign insert_right = right_count < left_count;
  assign insert_count = insert_right ? right_count : left_count;
  assign insert_child = insert_right ? right_entry : left_entry;
  assign insert_empty = insert_count == '0;
  assign insert_keep = insert_right ? right_before_value : left_before_value;
  assign insert_swap = force_swap || !insert_keep;
  assign child_entry = (insert_empty || insert_swap) ? carry : insert_child;
  assign child_count = insert_count + 1'b1;

  // results
  assign right_side = insert ? insert_right : sift_right;
  assign go = insert ? !insert_empty : sift_go;
  assign next_value = (insert && insert_swap) ? insert_child : (insert ? carry : value);

endmodule
