module tm_queue_enq_buffer #(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        restart,
  input  logic        clearing,
  input  logic        write,
  input  logic [27:0] write_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic [27:0] head,
  output logic        credit
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [27:0]           slots [SLOTS];
  logic                  credit_q;
  logic                  take;
  logic [COUNT_BITS-1:0] write_slot;

  // enqueues that arrive during the clear are dropped, and the sender's count restarts at eight
  assign take = write && !clearing;
  assign write_slot = count_q - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (take && write_slot == COUNT_BITS'(i)) begin
        slots[i] <= write_entry;
      end else if (pop && i + 1 < SLOTS) begin
        slots[i] <= slots[(i+1)%SLOTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      count_q <= count_q - COUNT_BITS'(pop) + COUNT_BITS'(take);
      credit_q <= pop;
    end
  end

  assign head_valid = count_q != '0;
  assign head = slots[0];
  assign credit = credit_q;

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
      assert (!(take && count_q == COUNT_BITS'(SLOTS) && !pop));
      assert (!(pop && count_q == '0));
    end
  end

endmodule
