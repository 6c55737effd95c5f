module tm_top_south (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        open,

  // pins
  input  logic        hl_valid,
  output logic        hl_ready,
  input  logic [9:0]  hl_flow,
  input  logic [15:0] hl_length,
  output logic        dep_valid,
  input  logic        dep_ready,

  // queue partition
  input  logic        queue_dep_valid,

  // flow partition
  output logic        ret_valid,
  output logic [9:0]  ret_flow,
  output logic [15:0] ret_length,
  input  logic        ret_credit,

  // state and counted events, all from registers
  output logic        empty,
  output logic        settled,
  output logic        departure,
  output logic        taken,
  output logic        stray
);

  localparam int SLOTS = 4;

  // departure pin register
  logic departure_q;

  // Reset gate of the pins, from a stage beside them. The core reset reaches this port
  // through its whole buffer tree, which left no time for the output budget.
  logic pin_rst_n;

  tm_reset_stage u_pin_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (pin_rst_n)
  );

  // cut the queue's offer as soon as the top is in reset, because the queue sees its reset up to three edges late
  assign dep_valid = queue_dep_valid && pin_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departure_q <= 1'b0;
    end else begin
      departure_q <= dep_valid && dep_ready;
    end
  end

  assign departure = departure_q;

  // two-entry buffer, whose entries are the pin registers
  logic        ready_q;
  logic        taken_q;
  logic [1:0]  held_q;
  logic        write_q;
  logic        read_q;
  logic [25:0] entry_q [2];
  logic        push;
  logic        pop;
  logic [1:0]  held_next;
  logic [1:0]  bound;

  assign push = hl_valid && hl_ready;
  assign pop = ret_valid;
  assign held_next = held_q + {1'b0, taken_q} - {1'b0, pop};
  assign bound = held_next + {1'b0, ready_q};

  // the entry at the write pointer is free whenever ready is high, and it takes the pins in every such cycle whether or not a return is offered
  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry_q[write_q] <= {hl_flow, hl_length};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      write_q <= write_q ^ push;
      taken_q <= push;
    end
  end

  // only the flag and the write pointer use the pin handshake. Ready assumes
  // a return was taken whenever it was high, because the count follows one
  // edge later.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ready_q <= 1'b0;
      held_q <= '0;
      read_q <= 1'b0;
    end else begin
      ready_q <= open && bound <= 2'd1;
      held_q <= held_next;
      read_q <= read_q ^ pop;
    end
  end

  // registers start random in simulation, so the checks wait for the first
  // reset. The flop has no load in synthesis, which ignores assertions.
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && rst_n && !flush) begin
      assert ({1'b0, held_q} + {2'b00, taken_q} <= 3'd2);
    end
  end

  // no return is taken in the first cycle of an asynchronous reset
  assign hl_ready = ready_q && pin_rst_n;
  assign empty = held_q == 2'd0 && !taken_q;
  assign taken = taken_q;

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
  assign settle = taken_q && !owed_none;
  assign stray = taken_q && owed_none;
  assign settled = owed_none;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
    end else if (departure_q && !settle && owed_q != 8'hFF) begin
      owed_q <= owed_q + 8'd1;
    end else if (settle && !departure_q) begin
      owed_q <= owed_q - 8'd1;
    end
  end

endmodule
