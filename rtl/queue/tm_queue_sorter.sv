module tm_queue_sorter #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        restart,
  input  logic        pop,
  input  logic        insert,
  input  logic        insert_root,
  input  logic [27:0] entry,
  input  logic [27:0] root,
  output logic [27:0] head,
  output logic [27:0] spill,
  output logic        empty,
  output logic        full,
  output logic [$clog2(ENTRIES+1)-1:0] count
);

  localparam int PAIRS = ENTRIES / 2;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    root_here;
  logic [27:0]           members [ENTRIES];
  logic [ENTRIES-1:0] precedes;

  // valid members and the tail position
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      valid[i] = i < int'(count_q);
      root_here[i] = pop ? (i + 1 == int'(count_q)) : (i == int'(count_q));
    end
  end

  // pairs of neighbouring members
  for (genvar g = 0; g < PAIRS; g++) begin : g_pair
    logic [27:0] left_entry;
    logic        left_before;
    logic [27:0] right_entry;
    logic        right_before;

    if (g == 0) begin : g_first
      assign left_entry = members[1];
      assign left_before = 1'b0;
    end else begin : g_inner_left
      assign left_entry = members[2*g-1];
      assign left_before = precedes[2*g-1];
    end

    if (g == PAIRS - 1) begin : g_last
      assign right_entry = members[2*g];
      assign right_before = 1'b1;
    end else begin : g_inner_right
      assign right_entry = members[2*g+2];
      assign right_before = precedes[2*g+2];
    end

    tm_queue_sorter_pair #(
      .FIRST (g == 0)
    ) u_pair (
      .clk          (clk),
      .pop          (pop),
      .insert       (insert),
      .insert_root  (insert_root),
      .entry        (entry),
      .root         (root),
      .valid        (valid[2*g+1:2*g]),
      .root_here    (root_here[2*g+1:2*g]),
      .left_entry   (left_entry),
      .left_before  (left_before),
      .right_entry  (right_entry),
      .right_before (right_before),
      .low_entry    (members[2*g]),
      .high_entry   (members[2*g+1]),
      .low_before   (precedes[2*g]),
      .high_before  (precedes[2*g+1])
    );
  end

  // count, which a full sorter keeps when it takes an entry without a pop
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    count_next = count_q;
    if (pop && !insert) begin
      count_next = count_q - 1'b1;
    end else if (!pop && insert && count_q != COUNT_BITS'(ENTRIES)) begin
      count_next = count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  assign head = members[0];
  assign spill = precedes[ENTRIES-1] ? members[ENTRIES-1] : entry;
  assign empty = count_q == '0;
  assign full = count_q == COUNT_BITS'(ENTRIES);
  assign count = count_q;

endmodule
