module clear_check (
  input logic clearing,
  input logic sorter_empty
);
`ifdef CLEAR_CHECK_CONTROL
  // a property that the queue breaks, for the control case
  always @* assert (clearing || sorter_empty);
`else
  always @* assert (!clearing || sorter_empty);
`endif
endmodule

bind tm_queue clear_check u_clear_check (.clearing(clearing), .sorter_empty(sorter_empty));
