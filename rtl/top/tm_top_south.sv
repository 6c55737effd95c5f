module tm_top_south (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        open,

  // pins
  input  logic        hl_valid,
  output logic        hl_ready,
  input  logic [9:0]  hl_flow,
  input  logic [15:0] hl_length,
  input  logic        departure,

  // flow partition
  output logic        ret_valid,
  output logic [9:0]  ret_flow,
  output logic [15:0] ret_length,
  input  logic        ret_credit,

  output logic        empty,
  output logic        stray
);

  localparam int SLOTS = 4;

  // two-entry skid, written from the pins
  logic        ready_q;
  logic [1:0]  count_q;
  logic        write_q;
  logic        read_q;
  logic [25:0] entry_q [2];
  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign push = hl_valid && hl_ready;
  assign pop = ret_valid;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ready_q <= 1'b0;
      count_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ready_q <= open && count_next != 2'd2;
      count_q <= count_next;
      write_q <= write_q ^ push;
      read_q <= read_q ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= {hl_flow, hl_length};
    end
  end

  // no return is taken in the first cycle of an asynchronous reset
  assign hl_ready = ready_q && rst_n;
  assign empty = count_q == 2'd0;

  // return credits
  logic [2:0] credits_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      credits_q <= 3'(SLOTS);
    end else begin
      credits_q <= credits_q - {2'b00, pop} + {2'b00, ret_credit};
    end
  end

  assign ret_valid = !empty && credits_q != 3'd0;
  assign ret_flow = entry_q[read_q][25:16];
  assign ret_length = entry_q[read_q][15:0];

  // returns owed by the egress
  logic [7:0] owed_q;
  logic       owed_none;
  logic       settle;

  assign owed_none = owed_q == 8'd0;
  assign settle = push && !owed_none;
  assign stray = push && owed_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else if (departure && !settle && owed_q != 8'hFF) begin
      owed_q <= owed_q + 8'd1;
    end else if (settle && !departure) begin
      owed_q <= owed_q - 8'd1;
    end
  end

endmodule
