module forward_check (
  input logic        cfg_valid,
  input logic [15:0] cfg_addr
);
`ifdef FORWARD_CHECK_CONTROL
  // a property that the top breaks, for the control case
  always @* assert (!cfg_valid || cfg_addr[11:8] == 4'h0);
`else
  always @* assert (!cfg_valid || (cfg_addr[1:0] == 2'b00 && cfg_addr[15:12] == 4'h0));
`endif
endmodule

bind tm_top_regs forward_check u_forward_check (.cfg_valid(cfg_valid), .cfg_addr(cfg_addr));
