module tm_queue_lookup #(
  parameter int DEPTH = 8,
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        restart,
  input  logic        clearing,
  input  logic        hold,
  input  logic        dequeue,
  input  logic [9:0]  dequeue_flow,
  output logic        dequeue_ok,
  output logic        lku_valid,
  output logic [9:0]  lku_flow,
  input  logic        lku_credit,
  input  logic        lkr_valid,
  input  logic [9:0]  lkr_flow,
  input  logic [15:0] lkr_length,
  output logic        dep_valid,
  input  logic        dep_ready,
  output logic [9:0]  dep_flow,
  output logic [15:0] dep_length,
  output logic        idle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // look-up output register
  logic        lku_valid_q;
  logic [9:0]  lku_flow_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      lku_valid_q <= 1'b0;
    end else begin
      lku_valid_q <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      lku_flow_q <= dequeue_flow;
    end
  end

  assign lku_valid = lku_valid_q;
  assign lku_flow = lku_flow_q;

  // credits, counted as the pulse arrives. Pulses still in flight from before a flush are ignored.
  logic [CREDIT_BITS-1:0] credits_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_BITS'(dequeue) + CREDIT_BITS'(lku_credit && !clearing);
    end
  end

  // departure fifo: a ring of slots with read and write pointers. The departure port reads the
  // slot under the read pointer, so dep_ready moves only the read pointer, the fill count and
  // the valid and idle flags. A shifting fifo put it on the enable of every slot's 26 flops,
  // which the top could not meet through its port buffer.
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic                    result;
  logic                    leave;
  logic                    dep_valid_q;
  logic [COUNT_BITS-1:0]   fill_q;
  logic [COUNT_BITS-1:0]   fill_next;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0]   outstanding_q;
  logic [COUNT_BITS-1:0]   outstanding_next;
  logic [25:0]             slots [DEPTH];

  assign result = lkr_valid && !clearing;
  assign leave = dep_valid_q && dep_ready;
  assign fill_next = fill_q - COUNT_BITS'(leave) + COUNT_BITS'(result);
  assign outstanding_next = outstanding_q + COUNT_BITS'(dequeue) - COUNT_BITS'(result);

  function automatic logic [POINTER_BITS-1:0] next_slot(input logic [POINTER_BITS-1:0] slot);
    return slot == POINTER_BITS'(DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (result) begin
      slots[write_q] <= {lkr_flow, lkr_length};
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      fill_q <= '0;
      dep_valid_q <= 1'b0;
      outstanding_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      fill_q <= fill_next;
      dep_valid_q <= fill_next != '0;
      outstanding_q <= outstanding_next;
      if (leave) begin
        read_q <= next_slot(read_q);
      end
      if (result) begin
        write_q <= next_slot(write_q);
      end
    end
  end

  assign dep_valid = dep_valid_q;
  assign dep_flow = slots[read_q][25:16];
  assign dep_length = slots[read_q][15:0];

  // a dequeue needs a credit and a fifo slot for every look-up outstanding
  assign dequeue_ok = !hold && !clearing && credits_q != '0 && (outstanding_q + fill_q) < COUNT_BITS'(DEPTH);

  // idle
  logic idle_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= outstanding_next == '0 && fill_next == '0;
    end
  end

  assign idle = idle_q;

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
      assert (!(result && outstanding_q == '0));
      assert (!(dequeue && !dequeue_ok));
    end
  end

endmodule
