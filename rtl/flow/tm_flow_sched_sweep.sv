module tm_flow_sched_sweep
  import tm_flow_sched_pkg::*;
(
  input  logic               clk,
  input  logic               restart,

  // a word made owed by the admit lane
  input  logic               owed_add,
  input  logic [9:0]         owed_flow,

  // read ports that others may take in this cycle, from registers
  input  logic [7:0]         read_banks,

  // writes that may be presented in this cycle
  input  logic               admit_pending_valid,
  input  logic [9:0]         admit_pending_flow,
  input  logic [3:0]         close_pending_valid,
  input  logic [3:0][9:0]    close_pending_flow,

  // what the admit lane takes in this cycle
  input  logic               admit_valid,
  input  logic [9:0]         admit_flow,
  input  logic               admit_write_valid,
  input  logic [9:0]         admit_write_flow,
  input  logic               admit_enq_valid,
  input  logic [1:0]         admit_enq_port,
  input  logic [3:0]         credit_spare,

  // closes of this cycle, which go first
  input  logic [3:0]         close_ports,
  input  logic [7:0]         close_banks,

  input  logic [3:0][17:0]   vtime,

  // word read in S0, at the macro output two cycles later
  output logic [2:0]         data_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  word_t              data_word,
  // verilator lint_on UNUSEDSIGNAL

  output logic               read_valid,
  output logic [9:0]         read_flow,
  output logic               pending,
  output logic               send,
  output logic [9:0]         send_flow,
  output logic [1:0]         send_port,
  output logic [17:0]        send_tag,
  output logic [10:0]        owed_count,
  output logic               busy
);

  // owed flows wait in a list of two
  // when it overflows, the sweeper also reads every word in flow order until
  // no word is owed
  logic [10:0] count_q;
  logic [9:0]  list_q [2];
  logic        list_read_q;
  logic        list_write_q;
  logic [1:0]  list_count_q;
  logic        overflow_q;
  logic [9:0]  pointer_q;
  logic        listed;
  logic        pop;

  assign listed = list_count_q != 2'd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      list_read_q <= '0;
      list_write_q <= '0;
      list_count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (owed_add && list_count_q != 2'd2) begin
        list_write_q <= !list_write_q;
      end
      if (pop) begin
        list_read_q <= !list_read_q;
      end
      list_count_q <= list_count_q + 2'(owed_add && list_count_q != 2'd2) - 2'(pop);
      if (owed_add && list_count_q == 2'd2) begin
        overflow_q <= 1'b1;
      end else if (count_q == 11'd0) begin
        overflow_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owed_add && list_count_q != 2'd2) begin
      list_q[list_write_q] <= owed_flow;
    end
  end

  // S0, one word at a time, the listed flows first
  // the read keeps away from a write of the same word in the same cycle
  logic [9:0] target;
  logic [9:0] target_q;
  logic       from_list_q;
  logic [3:1] stage_q;
  logic       issue;
  logic       skip;

  assign target = listed ? list_q[list_read_q] : pointer_q;
  logic       written;

  always_comb begin
    written = admit_pending_valid && admit_pending_flow == target;
    for (int p = 0; p < 4; p++) begin
      written = written || (close_pending_valid[p] && close_pending_flow[p] == target);
    end
  end

  assign issue = (listed || overflow_q) && stage_q == 3'b000
              && !read_banks[bank_of(target)]
              && !written;

  always_ff @(posedge clk) begin
    if (issue) begin
      target_q <= target;
      from_list_q <= listed;
    end
  end

  // word registered at the macro output in S2, decision in S3
  logic        owed_q;
  logic [1:0]  port_q;
  logic [15:0] increment_q;
  logic        free;

  assign data_bank = bank_of(target_q);

  always_ff @(posedge clk) begin
    owed_q <= data_word.owed;
    port_q <= data_word.port;
    increment_q <= data_word.tag[15:0];
  end

  assign pending = stage_q[3] && owed_q;
  assign free = !(admit_write_valid && bank_of(admit_write_flow) == bank_of(target_q))
             && !(admit_valid && admit_flow == target_q)
             && !(admit_enq_valid && admit_enq_port == port_q)
             && credit_spare[port_q]
             && !close_ports[port_q]
             && !close_banks[bank_of(target_q)];
  assign send = pending && free;
  assign skip = stage_q[3] && !owed_q;

  // a listed flow leaves the list once it is sent or found not owed, and the
  // pointer moves on in the same way
  assign pop = from_list_q && (send || skip);

  always_ff @(posedge clk) begin
    if (restart) begin
      count_q <= '0;
      pointer_q <= '0;
      stage_q <= '0;
    end else begin
      count_q <= count_q + 11'(owed_add) - 11'(send);
      stage_q <= {stage_q[2:1], issue};
      if (!from_list_q && (send || skip)) begin
        pointer_q <= pointer_q + 10'd1;
      end
    end
  end

  assign read_valid = issue;
  assign read_flow = target;
  assign send_flow = target_q;
  assign send_port = port_q;
  assign send_tag = vtime[port_q] + {2'b00, increment_q};
  assign owed_count = count_q;
  assign busy = count_q != 11'd0 || stage_q != 3'b000;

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
      assert (!(count_q == 11'd0 && send));
    end
  end

endmodule
