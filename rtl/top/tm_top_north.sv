module tm_top_north (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,

  // pins
  input  logic        arr_valid,
  output logic        arr_ready,
  input  logic [31:0] arr_data,
  output logic        vrd_valid,
  output logic [9:0]  vrd_flow,
  output logic        vrd_drop,
  output logic [1:0]  vrd_color,

  // flow partition
  output logic        flow_arr_valid,
  output logic [31:0] flow_arr_data,
  input  logic        flow_arr_accept,
  input  logic        flow_vrd_valid,
  input  logic [9:0]  flow_vrd_flow,
  input  logic        flow_vrd_drop,
  input  logic [1:0]  flow_vrd_color,

  output logic        empty
);

  // arrival pin register
  logic accept_q;
  logic ready_q;
  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      accept_q <= flow_arr_accept;
      ready_q <= open && accept_q;
      valid_q <= arr_valid && arr_ready;
    end
  end

  always_ff @(posedge clk) begin
    flow_arr_data <= arr_data;
  end

  // the synchronized reset asserts asynchronously, so no arrival is taken in the first cycle of a reset
  assign arr_ready = ready_q && rst_n;
  assign flow_arr_valid = valid_q;
  assign empty = !valid_q;

  // verdict pin register
  logic verdict_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_q <= 1'b0;
    end else begin
      verdict_q <= flow_vrd_valid;
    end
  end

  assign vrd_valid = verdict_q && rst_n;

  always_ff @(posedge clk) begin
    vrd_flow <= flow_vrd_flow;
    vrd_drop <= flow_vrd_drop;
    vrd_color <= flow_vrd_color;
  end

endmodule
