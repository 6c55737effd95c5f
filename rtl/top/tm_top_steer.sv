module tm_top_steer (
  input  logic        clk,
  input  logic        rst_n,

  // flow to queue
  input  logic        flow_enq_valid,
  input  logic [9:0]  flow_enq_flow,
  input  logic [17:0] flow_enq_tag,
  output logic        queue_enq_valid,
  output logic [9:0]  queue_enq_flow,
  output logic [17:0] queue_enq_tag,
  input  logic        queue_enq_credit,
  output logic        flow_enq_credit,

  // queue to flow
  input  logic        queue_lku_valid,
  input  logic [9:0]  queue_lku_flow,
  output logic        flow_lku_valid,
  output logic [9:0]  flow_lku_flow,
  input  logic        flow_lku_credit,
  output logic        queue_lku_credit,

  // look-up results
  input  logic        flow_lkr_valid,
  input  logic [9:0]  flow_lkr_flow,
  input  logic [15:0] flow_lkr_length,
  output logic        queue_lkr_valid,
  output logic [9:0]  queue_lkr_flow,
  output logic [15:0] queue_lkr_length
);

  // valids and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_enq_valid <= 1'b0;
      flow_enq_credit <= 1'b0;
      flow_lku_valid <= 1'b0;
      queue_lku_credit <= 1'b0;
      queue_lkr_valid <= 1'b0;
    end else begin
      queue_enq_valid <= flow_enq_valid;
      flow_enq_credit <= queue_enq_credit;
      flow_lku_valid <= queue_lku_valid;
      queue_lku_credit <= flow_lku_credit;
      queue_lkr_valid <= flow_lkr_valid;
    end
  end

  // payloads
  always_ff @(posedge clk) begin
    queue_enq_flow <= flow_enq_flow;
    queue_enq_tag <= flow_enq_tag;
    flow_lku_flow <= queue_lku_flow;
    queue_lkr_flow <= flow_lkr_flow;
    queue_lkr_length <= flow_lkr_length;
  end

endmodule
