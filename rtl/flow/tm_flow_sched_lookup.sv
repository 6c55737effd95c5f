module tm_flow_sched_lookup
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 12,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                            clk,
  input  logic                            restart,
  input  logic                            clearing,

  // queue ports
  // the tag of a look-up is the tag field of its word, which the lane reads
  input  logic [3:0]                      lku_valid,
  input  logic [39:0]                     lku_flow,
  output logic [3:0]                      lku_credit,
  output logic [3:0]                      lkr_valid,
  output logic [39:0]                     lkr_flow,
  output logic [63:0]                     lkr_length,

  // what the look-up may not collide with
  input  logic                            admit_read_possible,
  input  logic [9:0]                      admit_read_flow,
  input  logic                            admit_write_valid,
  input  logic [9:0]                      admit_write_flow,
  input  logic                            admit_queued_write,
  input  logic                            dec_held,

  // in-flight table
  input  logic                            table_full,
  input  logic [INDEX_BITS-1:0]           free_index,
  input  logic [ENTRIES-1:0][9:0]         entry_flow,
  input  logic [ENTRIES-1:0][1:0]         entry_port,
  input  logic [ENTRIES-1:0][17:0]        entry_prev,
  input  logic [ENTRIES-1:0][3:0]         entry_class,
  input  logic                            update_valid,
  input  logic [ENTRIES-1:0]              update_select,
  input  logic                            update_kind,
  output logic                            issue,
  output logic [1:0]                      issue_port,
  output logic [9:0]                      issue_flow,
  output logic [ENTRIES-1:0]              unloaded,

  // word read in L0, at the macro output two cycles later
  output logic [2:0]                      data_bank,
  // verilator lint_off UNUSEDSIGNAL
  input  word_t                           data_word,
  // verilator lint_on UNUSEDSIGNAL

  // word into the entry in L2, decision in L3
  input  logic [3:0][17:0]                vtime,
  output logic                            load_valid,
  output logic [INDEX_BITS-1:0]           load_index,
  output logic                            load_keep_weight,
  output logic                            load_keep_deficit,
  output logic                            decide_valid,
  output logic [1:0]                      decide_port,
  output logic [17:0]                     decide_vtime,
  output logic [3:0]                      decide_class,

  output logic [7:0]                      head_banks,
  output logic                            blocked_by_admit,
  output logic                            busy
);

  // four slots a port
  logic [3:0][9:0] head;
  logic [3:0]      empty;
  logic [3:0]      pop;

  for (genvar p = 0; p < 4; p++) begin : g_slots
    logic [2:0] count;

    tm_flow_sched_fifo #(
      .WIDTH (10),
      .DEPTH (4)
    ) u_slots (
      .clk              (clk),
      .restart          (restart),
      .push             (lku_valid[p]),
      .push_data        (lku_flow[10 * p +: 10]),
      .push_second      (1'b0),
      .push_second_data (10'd0),
      .pop              (pop[p]),
      .head             (head[p]),
      .empty            (empty[p]),
      .count            (count)
    );

    // verilator lint_off UNUSEDSIGNAL
    logic unused_count;
    assign unused_count = ^count;
    // verilator lint_on UNUSEDSIGNAL
  end

  // issue in L0, round robin over the ports whose head does not meet a
  // possible read of the admit lane on its bank
  // the admit lane's write of the chosen word would meet the read and holds
  // it back, and since the word is queued that write is known from the
  // admit's registers
  logic       held;
  logic [3:0] waiting;
  logic [3:0] eligible;
  logic [1:0] pointer_q;
  logic       chosen;
  logic       write_conflict;

  always_comb begin
    held = dec_held;
    for (int p = 0; p < 4; p++) begin
      waiting[p] = !empty[p] && !held && !table_full && !clearing;
      eligible[p] = waiting[p] && !(admit_read_possible && bank_of(head[p]) == bank_of(admit_read_flow));
    end

    chosen = 1'b0;
    issue_port = pointer_q;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(pointer_q + 2'(k))]) begin
        chosen = 1'b1;
        issue_port = 2'(pointer_q + 2'(k));
      end
    end
  end

  assign issue_flow = head[issue_port];
  assign write_conflict = admit_queued_write && admit_write_flow == issue_flow;
  assign issue = chosen && !write_conflict;

  always_comb begin
    pop = '0;
    pop[issue_port] = issue;
  end

  always_comb begin
    head_banks = '0;
    for (int p = 0; p < 4; p++) begin
      if (!empty[p]) begin
        head_banks[bank_of(head[p])] = 1'b1;
      end
    end
  end

  assign blocked_by_admit = (chosen && write_conflict) || (|waiting && !chosen) || (held && !(&empty));

  // L1 to L3
  // admits of the flow decided in L1 already stand in the entry, and the
  // word read must not overwrite them
  logic [3:1]                 stage_valid_q;
  logic [3:1][INDEX_BITS-1:0] stage_index_q;
  logic [2:0]                 stage_bank_q;
  logic                       keep_weight_q;
  logic                       keep_deficit_q;
  logic                       touched;

  assign touched = update_valid && update_select[stage_index_q[1]] && stage_valid_q[1];

  always_ff @(posedge clk) begin
    if (restart) begin
      pointer_q <= 2'd0;
      stage_valid_q <= '0;
      lku_credit <= '0;
    end else begin
      if (issue) begin
        pointer_q <= issue_port + 2'd1;
      end
      stage_valid_q <= {stage_valid_q[2:1], issue};
      lku_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    stage_index_q[1] <= free_index;
    stage_index_q[2] <= stage_index_q[1];
    stage_index_q[3] <= stage_index_q[2];
    stage_bank_q <= bank_of(entry_flow[stage_index_q[1]]);
    keep_weight_q <= touched;
    keep_deficit_q <= touched && !update_kind;
  end

  always_comb begin
    unloaded = '0;
    for (int s = 1; s <= 3; s++) begin
      if (stage_valid_q[s]) begin
        unloaded[stage_index_q[s]] = 1'b1;
      end
    end
  end

  // L2 loads the word into the entry and the result register straight from
  // the macro output
  // the entry holds the flow and port since L0, and the bank is registered
  // in L1, ahead of the macro output
  logic [9:0] flow;
  logic [1:0] port;

  assign flow = entry_flow[stage_index_q[2]];
  assign port = entry_port[stage_index_q[2]];
  assign data_bank = stage_bank_q;
  assign load_valid = stage_valid_q[2];
  assign load_index = stage_index_q[2];
  assign load_keep_weight = keep_weight_q;
  assign load_keep_deficit = keep_deficit_q;

  // L3 decision from the entry
  assign decide_valid = stage_valid_q[3];
  assign decide_port = entry_port[stage_index_q[3]];
  assign decide_vtime = later_of(vtime[decide_port], entry_prev[stage_index_q[3]]);
  assign decide_class = entry_class[stage_index_q[3]];

  // one result register for all ports, the valid names the port
  logic [3:0]  result_valid_q;
  logic [9:0]  result_flow_q;
  logic [15:0] result_length_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= port_select(stage_valid_q[2], port);
    end
  end

  always_ff @(posedge clk) begin
    result_flow_q <= flow;
    result_length_q <= data_word.head;
  end

  assign lkr_valid = result_valid_q;
  assign lkr_flow = {4{result_flow_q}};
  assign lkr_length = {4{result_length_q}};

  assign busy = !(&empty) || |stage_valid_q;

  // checks start at the first reset
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (restart) begin
      checking_q <= 1'b1;
    end
  end

  // a look-up finds its flow queued on its own port, never owed
  always_ff @(posedge clk) begin
    if (checking_q && !restart && issue && admit_write_valid) begin
      assert (admit_write_flow != issue_flow);
    end
    if (checking_q && !restart && stage_valid_q[2]) begin
      assert (data_word.state == QUEUED && data_word.port == port && !data_word.owed);
    end
  end

endmodule
