module tm_flow_sched_lookup
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                  clk,
  input  logic                  restart,
  input  logic                  clearing,

  // queue ports
  input  logic [3:0]            lku_valid,
  input  logic [39:0]           lku_flow,
  input  logic [71:0]           lku_tag,
  output logic [3:0]            lku_credit,
  output logic [3:0]            lkr_valid,
  output logic [39:0]           lkr_flow,
  output logic [63:0]           lkr_length,

  // what the look-up may not collide with
  input  logic                  admit_read_possible,
  input  logic [9:0]            admit_read_flow,
  input  logic                  admit_write_valid,
  input  logic [9:0]            admit_write_flow,
  input  logic [COUNT_BITS-1:0] table_used,
  input  logic [3:0]            dec_count,

  // macro
  output logic                  read_valid,
  output logic [9:0]            read_flow,
  input  logic [7:0][63:0]      bank_rdata,

  // admit decisions on record, newest first
  input  decision_t [4:0]       decisions,
  input  logic [3:0][17:0]      vtime,

  // L3 decision
  output logic                  decide_valid,
  output logic [1:0]            decide_port,
  output logic [9:0]            decide_flow,
  output logic [17:0]           decide_tag,
  output logic [17:0]           decide_vtime,
  output logic [3:0]            decide_class,
  output logic [7:0]            decide_weight,
  output logic [11:0]           decide_deficit,

  output logic [7:0]            head_banks,
  output logic                  blocked_by_admit,
  output logic                  busy
);

  // four slots a port
  logic [3:0][27:0] head;
  logic [3:0]       empty;
  logic [3:0]       pop;

  for (genvar p = 0; p < 4; p++) begin : g_slots
    logic [2:0] count;

    tm_flow_sched_fifo #(
      .WIDTH (28),
      .DEPTH (4)
    ) u_slots (
      .clk              (clk),
      .restart          (restart),
      .push             (lku_valid[p]),
      .push_data        ({lku_flow[10 * p +: 10], lku_tag[18 * p +: 18]}),
      .push_second      (1'b0),
      .push_second_data (28'd0),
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

  // lane stages L1 to L3
  logic [3:1]        stage_valid_q;
  logic [3:1][1:0]   stage_port_q;
  logic [3:1][9:0]   stage_flow_q;
  logic [3:1][17:0]  stage_tag_q;
  logic [1:0]        lane_count;

  assign lane_count = 2'(stage_valid_q[1]) + 2'(stage_valid_q[2]) + 2'(stage_valid_q[3]);

  // issue in L0, round robin over the ports; the port is chosen from
  // registers alone, and a possible read of the admit lane on its bank or
  // the A4 write of its word holds it back
  logic       held;
  logic [3:0] eligible;
  logic       room;
  logic [1:0] pointer_q;
  logic       chosen;
  logic [1:0] issue_port;
  logic [9:0] issue_flow;
  logic       admit_conflict;
  logic       write_conflict;
  logic       issue;

  assign room = 32'(table_used) + 32'(lane_count) < ENTRIES;

  always_comb begin
    held = dec_count > 4'd2;
    for (int p = 0; p < 4; p++) begin
      eligible[p] = !empty[p] && !held && room && !clearing;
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

  assign issue_flow = head[issue_port][27:18];
  assign admit_conflict = admit_read_possible && bank_of(admit_read_flow) == bank_of(issue_flow);
  assign write_conflict = admit_write_valid && admit_write_flow == issue_flow;
  assign issue = chosen && !admit_conflict && !write_conflict;

  always_comb begin
    pop = '0;
    pop[issue_port] = issue;
  end

  always_comb begin
    head_banks = '0;
    for (int p = 0; p < 4; p++) begin
      if (!empty[p]) begin
        head_banks[bank_of(head[p][27:18])] = 1'b1;
      end
    end
  end

  assign read_valid = issue;
  assign read_flow = issue_flow;
  assign blocked_by_admit = (chosen && (admit_conflict || write_conflict)) || (held && !(&empty));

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
    stage_port_q[1] <= issue_port;
    stage_flow_q[1] <= issue_flow;
    stage_tag_q[1] <= head[issue_port][17:0];
    for (int s = 2; s <= 3; s++) begin
      stage_port_q[s] <= stage_port_q[s - 1];
      stage_flow_q[s] <= stage_flow_q[s - 1];
      stage_tag_q[s] <= stage_tag_q[s - 1];
    end
  end

  // L3 decision, with the weight and deficit of admits that the read missed
  // verilator lint_off UNUSEDSIGNAL
  word_t       word;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  weight;
  logic [11:0] deficit;

  assign word = word_t'(bank_rdata[bank_of(stage_flow_q[3])]);

  always_comb begin
    weight = word.weight;
    deficit = word.deficit;
    for (int k = 4; k >= 0; k--) begin
      if (decisions[k].valid && decisions[k].flow == stage_flow_q[3]) begin
        weight = decisions[k].weight;
        deficit = decisions[k].deficit;
      end
    end
  end

  assign decide_valid = stage_valid_q[3];
  assign decide_port = stage_port_q[3];
  assign decide_flow = stage_flow_q[3];
  assign decide_tag = stage_tag_q[3];
  assign decide_vtime = later_of(vtime[stage_port_q[3]], stage_tag_q[3]);
  assign decide_class = word.class_id;
  assign decide_weight = weight;
  assign decide_deficit = deficit;

  // one shared result register, the valid names the port
  logic [3:0]  result_valid_q;
  logic [9:0]  result_flow_q;
  logic [15:0] result_length_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= 4'(stage_valid_q[3]) << stage_port_q[3];
    end
  end

  always_ff @(posedge clk) begin
    result_flow_q <= stage_flow_q[3];
    result_length_q <= word.head;
  end

  assign lkr_valid = result_valid_q;
  assign lkr_flow = {4{result_flow_q}};
  assign lkr_length = {4{result_length_q}};

  assign busy = !(&empty) || |stage_valid_q;

  // a look-up finds its flow queued on its own port, never owed
  always_ff @(posedge clk) begin
    if (!restart && stage_valid_q[3]) begin
      assert (word.state == QUEUED && word.port == stage_port_q[3] && !word.owed);
    end
  end

endmodule
