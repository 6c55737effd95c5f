module tm_queue_sorter_pair #(
  parameter bit FIRST = 1'b0
) (
  input  logic        clk,
  input  logic        pop,
  input  logic        insert,
  input  logic        insert_root,
  input  logic [27:0] entry,
  input  logic [27:0] root,
  input  logic [1:0]  valid,
  input  logic [1:0]  root_here,
  input  logic [27:0] left_entry,
  input  logic        left_before,
  input  logic [27:0] right_entry,
  input  logic        right_before,
  output logic [27:0] low_entry,
  output logic [27:0] high_entry,
  output logic        low_before,
  output logic        high_before
);

  logic [27:0] low_q;
  logic [27:0] high_q;

  // compare the new entry with both members
  logic low_later;
  logic high_later;

  tm_queue_order u_low (
    .first   (entry),
    .second  (low_q),
    .earlier (low_later)
  );

  tm_queue_order u_high (
    .first   (entry),
    .second  (high_q),
    .earlier (high_later)
  );

  // an empty member counts as later than any entry
  assign low_before = !valid[0] || low_later;
  assign high_before = !valid[1] || high_later;

  // low member
  logic        low_pop_before;
  logic [27:0] low_push;
  logic [27:0] low_push_pop;
  logic [27:0] low_root;
  logic [27:0] low_root_pop;
  logic [27:0] low_next;

  assign low_pop_before = low_before && !FIRST;
  assign low_push = low_before ? (left_before ? left_entry : entry) : low_q;
  assign low_push_pop = high_before ? (low_pop_before ? low_q : entry) : high_q;
  assign low_root = root_here[0] ? root : low_q;
  assign low_root_pop = root_here[0] ? root : high_q;

  always_comb begin
    if (pop) begin
      if (!insert) begin
        low_next = high_q;
      end else if (insert_root) begin
        low_next = low_root_pop;
      end else begin
        low_next = low_push_pop;
      end
    end else begin
      if (!insert) begin
        low_next = low_q;
      end else if (insert_root) begin
        low_next = low_root;
      end else begin
        low_next = low_push;
      end
    end
  end

  // high member
  logic [27:0] high_push;
  logic [27:0] high_push_pop;
  logic [27:0] high_root;
  logic [27:0] high_root_pop;
  logic [27:0] high_next;

  assign high_push = high_before ? (low_before ? low_q : entry) : high_q;
  assign high_push_pop = right_before ? (high_before ? high_q : entry) : right_entry;
  assign high_root = root_here[1] ? root : high_q;
  assign high_root_pop = root_here[1] ? root : right_entry;

  always_comb begin
    if (pop) begin
      if (!insert) begin
        high_next = right_entry;
      end else if (insert_root) begin
        high_next = high_root_pop;
      end else begin
        high_next = high_push_pop;
      end
    end else begin
      if (!insert) begin
        high_next = high_q;
      end else if (insert_root) begin
        high_next = high_root;
      end else begin
        high_next = high_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    low_q <= low_next;
    high_q <= high_next;
  end

  assign low_entry = low_q;
  assign high_entry = high_q;

endmodule
