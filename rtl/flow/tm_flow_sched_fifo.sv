module tm_flow_sched_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_BITS = $clog2(DEPTH),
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
  output logic                  empty,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [INDEX_BITS-1:0] write_q;
  logic [INDEX_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [1:0]            pushes;
  logic [WIDTH-1:0]      first_data;

  assign pushes = {1'b0, push} + {1'b0, push_second};
  assign first_data = push ? push_data : push_second_data;

  always_ff @(posedge clk) begin
    if (restart) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + INDEX_BITS'(pushes);
      read_q <= read_q + INDEX_BITS'(pop);
      count_q <= count_q + COUNT_BITS'(pushes) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pushes != 2'd0) begin
      entry_q[write_q] <= first_data;
    end
    if (pushes == 2'd2) begin
      entry_q[INDEX_BITS'(write_q + 1'b1)] <= push_second_data;
    end
  end

  assign head = entry_q[read_q];
  assign empty = count_q == '0;
  assign count = count_q;

  always_ff @(posedge clk) begin
    if (!restart) begin
      assert (!(pop && empty));
      assert (32'(count_q) + 32'(pushes) - 32'(pop) <= DEPTH);
    end
  end

endmodule
