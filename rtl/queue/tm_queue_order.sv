module tm_queue_order (
  input  logic [27:0] first,
  input  logic [27:0] second,
  output logic        earlier
);

  logic [17:0] tag_difference;
  logic        tag_behind;
  logic        tag_equal;
  logic        flow_less;

  // tags compare modulo 2^18, the flow number breaks ties
  assign tag_difference = first[27:10] - second[27:10];
  assign tag_behind = tag_difference >= 18'h20000;
  assign tag_equal = first[27:10] == second[27:10];
  assign flow_less = first[9:0] < second[9:0];
  assign earlier = tag_behind || (tag_equal && flow_less);

endmodule
