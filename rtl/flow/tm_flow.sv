module tm_flow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]  scan_out,
  input  logic [14:0] bist_cmd,
  output logic [15:0] bist_fail,
  input  logic        hold,
  input  logic        flush,
  output logic        clearing,
  output logic        idle,

  // arrivals and verdicts
  input  logic        arr_valid,
  input  logic [31:0] arr_data,
  output logic        arr_accept,
  output logic        vrd_valid,
  output logic [9:0]  vrd_flow,
  output logic        vrd_drop,
  output logic [1:0]  vrd_color,

  // queue partitions
  output logic [3:0]  enq_valid,
  output logic [39:0] enq_flow,
  output logic [71:0] enq_tag,
  input  logic [3:0]  enq_credit,
  input  logic [3:0]  lku_valid,
  input  logic [39:0] lku_flow,
  output logic [3:0]  lku_credit,
  output logic [3:0]  lkr_valid,
  output logic [39:0] lkr_flow,
  output logic [63:0] lkr_length,
  input  logic [3:0]  ret_valid,
  input  logic [39:0] ret_flow,
  input  logic [63:0] ret_length,
  output logic [3:0]  ret_credit,

  // register access
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata
);

  // scan chains are stitched after synthesis
  assign scan_out = 3'b000;

  // arrival path to schedule side
  logic        adm_valid;
  logic        adm_kind;
  logic [9:0]  adm_flow;
  logic [15:0] adm_length;
  logic [3:0]  adm_class;
  logic [1:0]  adm_port;
  logic [7:0]  adm_weight;
  logic [15:0] adm_deficit;
  logic        adm_room;
  logic        adm_ahead_valid;
  logic [9:0]  adm_ahead_flow;
  logic        adm_next_valid;
  logic [9:0]  adm_next_flow;
  logic        adm_next_dropped;
  logic [4:0]  cls_dec_valid;
  logic [19:0] cls_dec_class;
  logic        cls_inc_valid;
  logic [3:0]  cls_inc_class;

  // schedule side registers
  logic        scfg_valid;
  logic        scfg_write;
  logic [10:0] scfg_addr;
  logic [31:0] scfg_wdata;
  logic        scfg_done;
  logic        scfg_error;
  logic [31:0] scfg_rdata;

  // tables
  logic [3:0][9:0]   policer_rate;
  logic [3:0][2:0]   policer_exponent;
  logic [3:0][14:0]  committed_burst;
  logic [3:0][14:0]  excess_burst;
  logic [3:0][11:0]  shaper_rate;
  logic [3:0][2:0]   shaper_exponent;
  logic [3:0][13:0]  shaper_burst;
  logic [15:0][7:0]  green_minimum;
  logic [15:0][7:0]  yellow_minimum;
  logic [15:0][3:0]  green_slope;
  logic [15:0][3:0]  yellow_slope;
  logic [15:0][2:0]  average_weight;
  logic [15:0][11:0] class_depth;
  logic [15:0][11:0] class_average;

  // settings window
  logic        window_valid;
  logic        window_write;
  logic [9:0]  window_flow;
  logic [11:0] window_settings;
  logic        window_done;
  logic [63:0] window_word;

  tm_flow_cfg u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata),
    .scfg_valid       (scfg_valid),
    .scfg_write       (scfg_write),
    .scfg_addr        (scfg_addr),
    .scfg_wdata       (scfg_wdata),
    .scfg_done        (scfg_done),
    .scfg_error       (scfg_error),
    .scfg_rdata       (scfg_rdata),
    .policer_rate     (policer_rate),
    .policer_exponent (policer_exponent),
    .committed_burst  (committed_burst),
    .excess_burst     (excess_burst),
    .shaper_rate      (shaper_rate),
    .shaper_exponent  (shaper_exponent),
    .shaper_burst     (shaper_burst),
    .green_minimum    (green_minimum),
    .yellow_minimum   (yellow_minimum),
    .green_slope      (green_slope),
    .yellow_slope     (yellow_slope),
    .average_weight   (average_weight),
    .window_valid     (window_valid),
    .window_write     (window_write),
    .window_flow      (window_flow),
    .window_settings  (window_settings),
    .window_done      (window_done),
    .window_word      (window_word),
    .class_depth      (class_depth),
    .class_average    (class_average)
  );

  logic meter_clearing;
  logic meter_idle;

  tm_flow_meter u_meter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .flush            (flush),
    .hold             (hold),
    .bist_cmd         (bist_cmd),
    .bist_fail        (bist_fail[7:0]),
    .clearing         (meter_clearing),
    .idle             (meter_idle),
    .arr_valid        (arr_valid),
    .arr_data         (arr_data),
    .arr_accept       (arr_accept),
    .vrd_valid        (vrd_valid),
    .vrd_flow         (vrd_flow),
    .vrd_drop         (vrd_drop),
    .vrd_color        (vrd_color),
    .adm_valid        (adm_valid),
    .adm_kind         (adm_kind),
    .adm_flow         (adm_flow),
    .adm_length       (adm_length),
    .adm_class        (adm_class),
    .adm_port         (adm_port),
    .adm_weight       (adm_weight),
    .adm_deficit      (adm_deficit),
    .adm_ahead_valid  (adm_ahead_valid),
    .adm_ahead_flow   (adm_ahead_flow),
    .adm_next_valid   (adm_next_valid),
    .adm_next_flow    (adm_next_flow),
    .adm_next_dropped (adm_next_dropped),
    .adm_room         (adm_room),
    .cls_dec_valid    (cls_dec_valid),
    .cls_dec_class    (cls_dec_class),
    .cls_inc_valid    (cls_inc_valid),
    .cls_inc_class    (cls_inc_class),
    .policer_rate     (policer_rate),
    .policer_exponent (policer_exponent),
    .committed_burst  (committed_burst),
    .excess_burst     (excess_burst),
    .shaper_rate      (shaper_rate),
    .shaper_exponent  (shaper_exponent),
    .shaper_burst     (shaper_burst),
    .green_minimum    (green_minimum),
    .yellow_minimum   (yellow_minimum),
    .green_slope      (green_slope),
    .yellow_slope     (yellow_slope),
    .average_weight   (average_weight),
    .window_valid     (window_valid),
    .window_write     (window_write),
    .window_flow      (window_flow),
    .window_settings  (window_settings),
    .window_done      (window_done),
    .window_word      (window_word),
    .class_depth      (class_depth),
    .class_average    (class_average)
  );

  logic sched_clearing;
  logic sched_idle;

  tm_flow_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .flush         (flush),
    .bist_cmd      (bist_cmd),
    .bist_fail     (bist_fail[15:8]),
    .clearing      (sched_clearing),
    .idle          (sched_idle),
    .adm_valid     (adm_valid),
    .adm_kind      (adm_kind),
    .adm_flow      (adm_flow),
    .adm_length    (adm_length),
    .adm_class     (adm_class),
    .adm_port      (adm_port),
    .adm_weight    (adm_weight),
    .adm_deficit   (adm_deficit),
    .adm_ahead_valid (adm_ahead_valid),
    .adm_ahead_flow  (adm_ahead_flow),
    .adm_next_valid  (adm_next_valid),
    .adm_next_flow   (adm_next_flow),
    .adm_next_dropped (adm_next_dropped),
    .adm_room      (adm_room),
    .cls_dec_valid (cls_dec_valid),
    .cls_dec_class (cls_dec_class),
    .cls_inc_valid (cls_inc_valid),
    .cls_inc_class (cls_inc_class),
    .enq_valid     (enq_valid),
    .enq_flow      (enq_flow),
    .enq_tag       (enq_tag),
    .enq_credit    (enq_credit),
    .lku_valid     (lku_valid),
    .lku_flow      (lku_flow),
    .lku_credit    (lku_credit),
    .lkr_valid     (lkr_valid),
    .lkr_flow      (lkr_flow),
    .lkr_length    (lkr_length),
    .ret_valid     (ret_valid),
    .ret_flow      (ret_flow),
    .ret_length    (ret_length),
    .ret_credit    (ret_credit),
    .scfg_valid    (scfg_valid),
    .scfg_write    (scfg_write),
    .scfg_addr     (scfg_addr),
    .scfg_wdata    (scfg_wdata),
    .scfg_done     (scfg_done),
    .scfg_error    (scfg_error),
    .scfg_rdata    (scfg_rdata)
  );

  // partition status outputs
  logic clearing_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      idle_q <= 1'b0;
    end else begin
      clearing_q <= meter_clearing || sched_clearing;
      idle_q <= meter_idle && sched_idle;
    end
  end

  assign clearing = clearing_q;
  assign idle = idle_q;

endmodule
