module tm_flow_sched_sweep
  import tm_flow_sched_pkg::*;
(
  input  logic               clk,
  input  logic               restart,

  // a word made owed by the admit lane
  input  logic               owed_add,
  input  logic [9:0]         owed_flow,

  // ports that the lanes may take in this cycle, from registers
  input  logic [7:0]         read_banks,
  input  logic [7:0]         write_banks,
  input  logic               admit_valid,
  input  logic [9:0]         admit_flow,
  input  logic               admit_write_valid,
  input  logic [9:0]         admit_write_flow,
  input  logic               close_valid,
  input  logic [9:0]         close_flow,
  input  logic [3:0]         enq_ports,
  input  logic [3:0]         credit_spare,

  input  logic [3:0][17:0]   vtime,
  input  logic [7:0][63:0]   bank_rdata,

  output logic               read_valid,
  output logic [9:0]         read_flow,
  output logic               write_valid,
  output logic [9:0]         write_flow,
  output logic [63:0]        write_data,
  output logic               enq_valid,
  output logic [1:0]         enq_port,
  output logic [9:0]         enq_flow,
  output logic [17:0]        enq_tag,
  output logic [10:0]        owed_count,
  output logic               busy
);

  // owed flows wait in a list of four; when it overflows, the sweeper also
  // reads every word in flow order until no word is owed
  logic [10:0] count_q;
  logic [9:0]  list_q [4];
  logic [1:0]  list_read_q;
  logic [1:0]  list_write_q;
  logic [2:0]  list_count_q;
  logic        overflow_q;
  logic [9:0]  pointer_q;
  logic        listed;
  logic        pop;

  assign listed = list_count_q != 3'd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      list_read_q <= '0;
      list_write_q <= '0;
      list_count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (owed_add && list_count_q != 3'd4) begin
        list_write_q <= list_write_q + 2'd1;
      end
      if (pop) begin
        list_read_q <= list_read_q + 2'd1;
      end
      list_count_q <= list_count_q + 3'(owed_add && list_count_q != 3'd4) - 3'(pop);
      if (owed_add && list_count_q == 3'd4) begin
        overflow_q <= 1'b1;
      end else if (count_q == 11'd0) begin
        overflow_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (owed_add && list_count_q != 3'd4) begin
      list_q[list_write_q] <= owed_flow;
    end
  end

  // S0, one word at a time, the listed flows first
  logic [9:0] target;
  logic [9:0] target_q;
  logic       from_list_q;
  logic [4:1] stage_q;
  logic       issue;
  logic       sent;
  logic       skip;

  assign target = listed ? list_q[list_read_q] : pointer_q;
  assign issue = (listed || overflow_q) && stage_q == 4'b0000
              && !read_banks[bank_of(target)]
              && !(admit_write_valid && admit_write_flow == target)
              && !(close_valid && close_flow == target);

  always_ff @(posedge clk) begin
    if (issue) begin
      target_q <= target;
      from_list_q <= listed;
    end
  end

  // S3 read data registered, S4 decision
  // verilator lint_off UNUSEDSIGNAL
  word_t       word;
  // verilator lint_on UNUSEDSIGNAL
  logic        owed_q;
  logic [1:0]  port_q;
  logic [3:0]  head_q;
  logic [15:0] increment_q;
  logic [17:0] tag;
  logic        free;

  assign word = word_t'(bank_rdata[bank_of(target_q)]);

  always_ff @(posedge clk) begin
    owed_q <= word.owed;
    port_q <= word.port;
    head_q <= word.head[15:12];
    increment_q <= word.tag[15:0];
  end

  assign tag = vtime[port_q] + {2'b00, increment_q};
  assign free = !write_banks[bank_of(target_q)]
             && !(admit_valid && admit_flow == target_q)
             && !enq_ports[port_q]
             && credit_spare[port_q];
  assign sent = stage_q[4] && owed_q && free;
  assign skip = stage_q[4] && !owed_q;

  // a listed flow leaves the list once it is sent or found not owed; the
  // pointer moves on in the same way
  assign pop = from_list_q && (sent || skip);

  always_ff @(posedge clk) begin
    if (restart) begin
      count_q <= '0;
      pointer_q <= '0;
      stage_q <= '0;
    end else begin
      count_q <= count_q + 11'(owed_add) - 11'(sent);
      stage_q <= {stage_q[3:1], issue};
      if (!from_list_q && (sent || skip)) begin
        pointer_q <= pointer_q + 10'd1;
      end
    end
  end

  always_comb begin
    write_data = '0;
    write_data[63:40] = {1'b0, 1'b0, tag, head_q};
  end

  assign read_valid = issue;
  assign read_flow = target;
  assign write_valid = sent;
  assign write_flow = target_q;
  assign enq_valid = sent;
  assign enq_port = port_q;
  assign enq_flow = target_q;
  assign enq_tag = tag;
  assign owed_count = count_q;
  assign busy = count_q != 11'd0 || stage_q != 4'b0000;

  always_ff @(posedge clk) begin
    if (!restart) begin
      assert (!(count_q == 11'd0 && sent));
    end
  end

endmodule
