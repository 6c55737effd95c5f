  // the top forwards only aligned addresses below 0x1000
  always @* assume (!cfg_valid || (cfg_addr[1:0] == 2'b00 && cfg_addr[15:12] == 4'h0));
