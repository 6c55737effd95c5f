module huila_tm (
  input  logic        clk,
  input  logic        rst_n,

  // north
  input  logic        arr_valid,
  output logic        arr_ready,
  input  logic [31:0] arr_data,
  output logic        vrd_valid,
  output logic [9:0]  vrd_flow,
  output logic        vrd_drop,
  output logic [1:0]  vrd_color,

  // south, port 0
  output logic        dep0_valid,
  input  logic        dep0_ready,
  output logic [9:0]  dep0_flow,
  output logic [15:0] dep0_length,
  input  logic        hl0_valid,
  output logic        hl0_ready,
  input  logic [9:0]  hl0_flow,
  input  logic [15:0] hl0_length,

  // south, port 1
  output logic        dep1_valid,
  input  logic        dep1_ready,
  output logic [9:0]  dep1_flow,
  output logic [15:0] dep1_length,
  input  logic        hl1_valid,
  output logic        hl1_ready,
  input  logic [9:0]  hl1_flow,
  input  logic [15:0] hl1_length,

  // south, port 2
  output logic        dep2_valid,
  input  logic        dep2_ready,
  output logic [9:0]  dep2_flow,
  output logic [15:0] dep2_length,
  input  logic        hl2_valid,
  output logic        hl2_ready,
  input  logic [9:0]  hl2_flow,
  input  logic [15:0] hl2_length,

  // south, port 3
  output logic        dep3_valid,
  input  logic        dep3_ready,
  output logic [9:0]  dep3_flow,
  output logic [15:0] dep3_length,
  input  logic        hl3_valid,
  output logic        hl3_ready,
  input  logic [9:0]  hl3_flow,
  input  logic [15:0] hl3_length,

  // APB slave
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_reset_n;
  logic partition_rst_n;

  tm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tm_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // south pins as arrays
  logic        hl_valid [4];
  logic [9:0]  hl_flow [4];
  logic [15:0] hl_length [4];
  logic        hl_ready [4];
  logic        dep_valid [4];
  logic        dep_ready [4];
  logic [9:0]  dep_flow [4];
  logic [15:0] dep_length [4];

  assign hl_valid[0] = hl0_valid;
  assign hl_flow[0] = hl0_flow;
  assign hl_length[0] = hl0_length;
  assign hl0_ready = hl_ready[0];
  assign dep0_valid = dep_valid[0];
  assign dep_ready[0] = dep0_ready;
  assign dep0_flow = dep_flow[0];
  assign dep0_length = dep_length[0];

  assign hl_valid[1] = hl1_valid;
  assign hl_flow[1] = hl1_flow;
  assign hl_length[1] = hl1_length;
  assign hl1_ready = hl_ready[1];
  assign dep1_valid = dep_valid[1];
  assign dep_ready[1] = dep1_ready;
  assign dep1_flow = dep_flow[1];
  assign dep1_length = dep_length[1];

  assign hl_valid[2] = hl2_valid;
  assign hl_flow[2] = hl2_flow;
  assign hl_length[2] = hl2_length;
  assign hl2_ready = hl_ready[2];
  assign dep2_valid = dep_valid[2];
  assign dep_ready[2] = dep2_ready;
  assign dep2_flow = dep_flow[2];
  assign dep2_length = dep_length[2];

  assign hl_valid[3] = hl3_valid;
  assign hl_flow[3] = hl3_flow;
  assign hl_length[3] = hl3_length;
  assign hl3_ready = hl_ready[3];
  assign dep3_valid = dep_valid[3];
  assign dep_ready[3] = dep3_ready;
  assign dep3_flow = dep_flow[3];
  assign dep3_length = dep_length[3];

  // flow partition side of the steering, flat per port
  logic [3:0]  flow_enq_valid;
  logic [39:0] flow_enq_flow;
  logic [71:0] flow_enq_tag;
  logic [3:0]  flow_enq_credit;
  logic [3:0]  flow_lku_valid;
  logic [39:0] flow_lku_flow;
  logic [3:0]  flow_lku_credit;
  logic [3:0]  flow_lkr_valid;
  logic [39:0] flow_lkr_flow;
  logic [63:0] flow_lkr_length;
  logic [3:0]  flow_ret_valid;
  logic [39:0] flow_ret_flow;
  logic [63:0] flow_ret_length;
  logic [3:0]  flow_ret_credit;

  // partition control
  logic        bist_hold;
  logic        bist_flush;
  logic [14:0] bist_cmd;
  logic        hold_departures;
  logic        queue_hold;
  logic        flow_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_hold <= 1'b0;
      flow_hold <= 1'b0;
    end else begin
      queue_hold <= bist_hold || hold_departures;
      flow_hold <= bist_hold;
    end
  end

  // partition state
  logic [4:0]  clearing;
  logic [4:0]  idle;
  logic [35:0] bist_fail;
  logic [4:0]  clearing_q;
  logic [4:0]  idle_q;
  logic [35:0] bist_fail_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clearing_q <= '1;
      idle_q <= '0;
    end else begin
      clearing_q <= clearing;
      idle_q <= idle;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_q <= bist_fail;
  end

  // queue partitions and their steering
  logic [3:0] departure;
  logic [3:0] south_empty;
  logic [3:0] south_settled;
  logic [3:0] stray;
  logic [3:0] head_return;
  logic       returns_open;

  logic        queue_enq_valid [4];
  logic [9:0]  queue_enq_flow [4];
  logic [17:0] queue_enq_tag [4];
  logic        queue_enq_credit [4];
  logic        queue_lku_valid [4];
  logic [9:0]  queue_lku_flow [4];
  logic        queue_lku_credit [4];
  logic        queue_lkr_valid [4];
  logic [9:0]  queue_lkr_flow [4];
  logic [15:0] queue_lkr_length [4];
  logic        queue_dep_valid [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    tm_top_steer u_steer (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .flow_enq_valid   (flow_enq_valid[p]),
      .flow_enq_flow    (flow_enq_flow[10*p +: 10]),
      .flow_enq_tag     (flow_enq_tag[18*p +: 18]),
      .queue_enq_valid  (queue_enq_valid[p]),
      .queue_enq_flow   (queue_enq_flow[p]),
      .queue_enq_tag    (queue_enq_tag[p]),
      .queue_enq_credit (queue_enq_credit[p]),
      .flow_enq_credit  (flow_enq_credit[p]),
      .queue_lku_valid  (queue_lku_valid[p]),
      .queue_lku_flow   (queue_lku_flow[p]),
      .flow_lku_valid   (flow_lku_valid[p]),
      .flow_lku_flow    (flow_lku_flow[10*p +: 10]),
      .flow_lku_credit  (flow_lku_credit[p]),
      .queue_lku_credit (queue_lku_credit[p]),
      .flow_lkr_valid   (flow_lkr_valid[p]),
      .flow_lkr_flow    (flow_lkr_flow[10*p +: 10]),
      .flow_lkr_length  (flow_lkr_length[16*p +: 16]),
      .queue_lkr_valid  (queue_lkr_valid[p]),
      .queue_lkr_flow   (queue_lkr_flow[p]),
      .queue_lkr_length (queue_lkr_length[p])
    );

    tm_top_south u_south (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .flush           (bist_flush),
      .open            (returns_open),
      .hl_valid        (hl_valid[p]),
      .hl_ready        (hl_ready[p]),
      .hl_flow         (hl_flow[p]),
      .hl_length       (hl_length[p]),
      .dep_valid       (dep_valid[p]),
      .dep_ready       (dep_ready[p]),
      .queue_dep_valid (queue_dep_valid[p]),
      .ret_valid       (flow_ret_valid[p]),
      .ret_flow        (flow_ret_flow[10*p +: 10]),
      .ret_length      (flow_ret_length[16*p +: 16]),
      .ret_credit      (flow_ret_credit[p]),
      .empty           (south_empty[p]),
      .settled         (south_settled[p]),
      .departure       (departure[p]),
      .taken           (head_return[p]),
      .stray           (stray[p])
    );
  end

  tm_queue u_queue0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (scan_out[2:0]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[4:0]),
    .hold       (queue_hold),
    .flush      (bist_flush),
    .clearing   (clearing[0]),
    .idle       (idle[0]),
    .enq_valid  (queue_enq_valid[0]),
    .enq_flow   (queue_enq_flow[0]),
    .enq_tag    (queue_enq_tag[0]),
    .enq_credit (queue_enq_credit[0]),
    .lku_valid  (queue_lku_valid[0]),
    .lku_flow   (queue_lku_flow[0]),
    .lku_credit (queue_lku_credit[0]),
    .lkr_valid  (queue_lkr_valid[0]),
    .lkr_flow   (queue_lkr_flow[0]),
    .lkr_length (queue_lkr_length[0]),
    .dep_valid  (queue_dep_valid[0]),
    .dep_ready  (dep_ready[0]),
    .dep_flow   (dep_flow[0]),
    .dep_length (dep_length[0])
  );

  tm_queue u_queue1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[9:5]),
    .hold       (queue_hold),
    .flush      (bist_flush),
    .clearing   (clearing[1]),
    .idle       (idle[1]),
    .enq_valid  (queue_enq_valid[1]),
    .enq_flow   (queue_enq_flow[1]),
    .enq_tag    (queue_enq_tag[1]),
    .enq_credit (queue_enq_credit[1]),
    .lku_valid  (queue_lku_valid[1]),
    .lku_flow   (queue_lku_flow[1]),
    .lku_credit (queue_lku_credit[1]),
    .lkr_valid  (queue_lkr_valid[1]),
    .lkr_flow   (queue_lkr_flow[1]),
    .lkr_length (queue_lkr_length[1]),
    .dep_valid  (queue_dep_valid[1]),
    .dep_ready  (dep_ready[1]),
    .dep_flow   (dep_flow[1]),
    .dep_length (dep_length[1])
  );

  tm_queue u_queue2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[14:10]),
    .hold       (queue_hold),
    .flush      (bist_flush),
    .clearing   (clearing[2]),
    .idle       (idle[2]),
    .enq_valid  (queue_enq_valid[2]),
    .enq_flow   (queue_enq_flow[2]),
    .enq_tag    (queue_enq_tag[2]),
    .enq_credit (queue_enq_credit[2]),
    .lku_valid  (queue_lku_valid[2]),
    .lku_flow   (queue_lku_flow[2]),
    .lku_credit (queue_lku_credit[2]),
    .lkr_valid  (queue_lkr_valid[2]),
    .lkr_flow   (queue_lkr_flow[2]),
    .lkr_length (queue_lkr_length[2]),
    .dep_valid  (queue_dep_valid[2]),
    .dep_ready  (dep_ready[2]),
    .dep_flow   (dep_flow[2]),
    .dep_length (dep_length[2])
  );

  tm_queue u_queue3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[19:15]),
    .hold       (queue_hold),
    .flush      (bist_flush),
    .clearing   (clearing[3]),
    .idle       (idle[3]),
    .enq_valid  (queue_enq_valid[3]),
    .enq_flow   (queue_enq_flow[3]),
    .enq_tag    (queue_enq_tag[3]),
    .enq_credit (queue_enq_credit[3]),
    .lku_valid  (queue_lku_valid[3]),
    .lku_flow   (queue_lku_flow[3]),
    .lku_credit (queue_lku_credit[3]),
    .lkr_valid  (queue_lkr_valid[3]),
    .lkr_flow   (queue_lkr_flow[3]),
    .lkr_length (queue_lkr_length[3]),
    .dep_valid  (queue_dep_valid[3]),
    .dep_ready  (dep_ready[3]),
    .dep_flow   (dep_flow[3]),
    .dep_length (dep_length[3])
  );

  // flow partition
  logic        flow_arr_valid;
  logic [31:0] flow_arr_data;
  logic        flow_arr_accept;
  logic        flow_vrd_valid;
  logic [9:0]  flow_vrd_flow;
  logic        flow_vrd_drop;
  logic [1:0]  flow_vrd_color;
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic        cfg_error;
  logic [31:0] cfg_rdata;

  tm_flow u_flow (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14:12]),
    .scan_out    (scan_out[14:12]),
    .bist_cmd    (bist_cmd),
    .bist_fail   (bist_fail[35:20]),
    .hold        (flow_hold),
    .flush       (bist_flush),
    .clearing    (clearing[4]),
    .idle        (idle[4]),
    .arr_valid   (flow_arr_valid),
    .arr_data    (flow_arr_data),
    .arr_accept  (flow_arr_accept),
    .vrd_valid   (flow_vrd_valid),
    .vrd_flow    (flow_vrd_flow),
    .vrd_drop    (flow_vrd_drop),
    .vrd_color   (flow_vrd_color),
    .enq_valid   (flow_enq_valid),
    .enq_flow    (flow_enq_flow),
    .enq_tag     (flow_enq_tag),
    .enq_credit  (flow_enq_credit),
    .lku_valid   (flow_lku_valid),
    .lku_flow    (flow_lku_flow),
    .lku_credit  (flow_lku_credit),
    .lkr_valid   (flow_lkr_valid),
    .lkr_flow    (flow_lkr_flow),
    .lkr_length  (flow_lkr_length),
    .ret_valid   (flow_ret_valid),
    .ret_flow    (flow_ret_flow),
    .ret_length  (flow_ret_length),
    .ret_credit  (flow_ret_credit),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_error   (cfg_error),
    .cfg_rdata   (cfg_rdata)
  );

  // north channel
  logic arrivals_open;
  logic stop_arrivals;
  logic north_empty;

  tm_top_north u_north (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .open            (arrivals_open && !stop_arrivals),
    .arr_valid       (arr_valid),
    .arr_ready       (arr_ready),
    .arr_data        (arr_data),
    .vrd_valid       (vrd_valid),
    .vrd_flow        (vrd_flow),
    .vrd_drop        (vrd_drop),
    .vrd_color       (vrd_color),
    .flow_arr_valid  (flow_arr_valid),
    .flow_arr_data   (flow_arr_data),
    .flow_arr_accept (flow_arr_accept),
    .flow_vrd_valid  (flow_vrd_valid),
    .flow_vrd_flow   (flow_vrd_flow),
    .flow_vrd_drop   (flow_vrd_drop),
    .flow_vrd_color  (flow_vrd_color),
    .empty           (north_empty)
  );

  // BIST and service state
  logic        registers_open;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_draining;
  logic        bist_done;
  logic [15:0] bist_cycles;
  logic [35:0] bist_result;

  tm_top_bist u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .clearing       (clearing_q),
    .idle           (idle_q),
    .channels_empty (north_empty && &south_empty),
    .settled        (&south_settled),
    .fail           (bist_fail_q),
    .open           (registers_open),
    .arrivals_open  (arrivals_open),
    .returns_open   (returns_open),
    .hold           (bist_hold),
    .flush          (bist_flush),
    .bist_cmd       (bist_cmd),
    .busy           (bist_busy),
    .draining       (bist_draining),
    .done           (bist_done),
    .cycles         (bist_cycles),
    .fail_result    (bist_result)
  );

  // register block and APB crossing
  logic        apb_req;
  logic        apb_req_write;
  logic [15:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic [15:0] status;

  assign status = {3'd0, idle_q, 3'd0, |bist_result, bist_done, bist_draining, bist_busy, |clearing_q};

  tm_top_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_write   (apb_req_write),
    .req_addr    (apb_req_addr),
    .req_wdata   (apb_req_wdata),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_error  (core_error),
    .core_open   (registers_open)
  );

  tm_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_req         (apb_req),
    .apb_write       (apb_req_write),
    .apb_addr        (apb_req_addr),
    .apb_wdata       (apb_req_wdata),
    .apb_rst_n       (apb_reset_n),
    .ack             (core_ack),
    .rdata           (core_rdata),
    .error           (core_error),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .open            (registers_open),
    .forward_open    (!bist_busy),
    .status          (status),
    .stop_arrivals   (stop_arrivals),
    .hold_departures (hold_departures),
    .bist_start      (bist_start),
    .bist_cycles     (bist_cycles),
    .bist_fail       (bist_result),
    .arrival         (flow_arr_valid),
    .departures      (3'(departure[0]) + 3'(departure[1]) + 3'(departure[2]) + 3'(departure[3])),
    .head_returns    (3'(head_return[0]) + 3'(head_return[1]) + 3'(head_return[2]) + 3'(head_return[3])),
    .stray_returns   (3'(stray[0]) + 3'(stray[1]) + 3'(stray[2]) + 3'(stray[3]))
  );

  // the top chain is stitched after synthesis
  logic scan_unused;

  assign scan_unused = scan_in[15];
  assign scan_out[15] = 1'b0;

endmodule
