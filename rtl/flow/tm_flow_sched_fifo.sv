module tm_flow_sched_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  restart,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  push_second,
  input  logic [WIDTH-1:0]      push_second_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [WIDTH-1:0]      after_head,
  output logic                  empty,
  output logic [COUNT_BITS-1:0] count
);

  // entries shift towards the head, so the head is a register of its own
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [COUNT_BITS-1:0]       count_q;
  logic [DEPTH-1:0]            first;
  logic [DEPTH-1:0]            second;
  logic [1:0]                  pushes;
  logic [WIDTH-1:0]            first_data;

  // the pop comes late, so it selects between positions decoded from the count
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = pop ? COUNT_BITS'(i + 1) == count_q : COUNT_BITS'(i) == count_q;
      second[i] = pop ? COUNT_BITS'(i) == count_q : COUNT_BITS'(i) == count_q + 1'b1;
    end
  end

  assign pushes = {1'b0, push} + {1'b0, push_second};
  assign first_data = push ? push_data : push_second_data;
  assign shifted = entry_q >> WIDTH;

  always_ff @(posedge clk) begin
    if (restart) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(pushes) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pushes != 2'd0 && first[i]) begin
        entry_q[i] <= first_data;
      end else if (pushes == 2'd2 && second[i]) begin
        entry_q[i] <= push_second_data;
      end else if (pop) begin
        entry_q[i] <= shifted[i];
      end
    end
  end

  assign head = entry_q[0];
  assign after_head = entry_q[1];
  assign empty = count_q == '0;
  assign count = count_q;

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
      assert (!(pop && empty));
      assert (32'(count_q) + 32'(pushes) - 32'(pop) <= DEPTH);
    end
  end

endmodule
