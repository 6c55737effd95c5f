module tm_flow_meter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              flush,
  input  logic              hold,
  input  logic [14:0]       bist_cmd,
  output logic [7:0]        bist_fail,
  output logic              clearing,
  output logic              idle,

  // arrivals and verdicts
  input  logic              arr_valid,
  input  logic [31:0]       arr_data,
  output logic              arr_accept,
  output logic              vrd_valid,
  output logic [9:0]        vrd_flow,
  output logic              vrd_drop,
  output logic [1:0]        vrd_color,

  // schedule side
  output logic              adm_valid,
  output logic              adm_kind,
  output logic [9:0]        adm_flow,
  output logic [15:0]       adm_length,
  output logic [3:0]        adm_class,
  output logic [1:0]        adm_port,
  output logic [7:0]        adm_weight,
  output logic [15:0]       adm_deficit,
  input  logic              adm_room,
  input  logic              cls_dec_valid,
  input  logic [3:0]        cls_dec_class,
  input  logic              cls_inc_valid,
  input  logic [3:0]        cls_inc_class,

  // configuration tables
  input  logic [3:0][9:0]   policer_rate,
  input  logic [3:0][2:0]   policer_exponent,
  input  logic [3:0][14:0]  committed_burst,
  input  logic [3:0][14:0]  excess_burst,
  input  logic [3:0][11:0]  shaper_rate,
  input  logic [3:0][2:0]   shaper_exponent,
  input  logic [3:0][13:0]  shaper_burst,
  input  logic [15:0][7:0]  green_minimum,
  input  logic [15:0][7:0]  yellow_minimum,
  input  logic [15:0][3:0]  green_slope,
  input  logic [15:0][3:0]  yellow_slope,
  input  logic [15:0][2:0]  average_weight,

  // settings window
  input  logic              window_valid,
  input  logic              window_write,
  input  logic [9:0]        window_flow,
  input  logic [11:0]       window_settings,
  output logic              window_done,
  output logic [63:0]       window_word,

  output logic [15:0][11:0] class_depth,
  output logic [15:0][11:0] class_average
);

  localparam logic [1:0] ARRIVAL = 2'd0;
  localparam logic [1:0] SETTINGS = 2'd1;
  localparam logic [1:0] READ = 2'd2;
  localparam logic [1:0] REFRESH = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  flow;
    logic [15:0] length;
    logic [3:0]  traffic_class;
    logic [1:0]  port;
  } operation_t;

  // weight, shaper profile, policer profile and refill time, as in bits 63:44 of the word
  typedef struct packed {
    logic [7:0] weight;
    logic [1:0] shaper_profile;
    logic [1:0] policer_profile;
    logic [7:0] refill_time;
  } meta_t;

  typedef struct packed {
    logic [13:0] shaper;
    logic [14:0] excess;
    logic [14:0] committed;
  } buckets_t;

  function automatic logic [2:0] bank_of(input logic [9:0] flow);
    return flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]};
  endfunction

  // clear and time
  logic        clearing_q;
  logic [6:0]  clear_address_q;
  logic [15:0] time_q;
  logic [7:0]  stamp;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      clearing_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 7'd1;
      if (clear_address_q == 7'd127) begin
        clearing_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 16'd1;
    end
  end

  assign stamp = time_q[15:8];

  // pipeline registers, named by the cycle in which they are read
  logic [7:2] superseded;
  logic       cycle2_valid;
  operation_t cycle2_op;
  logic [2:0] cycle2_distance;
  logic       cycle3_valid;
  operation_t cycle3_op;
  logic [2:0] cycle3_distance;
  logic       cycle4_valid;
  operation_t cycle4_op;
  logic [2:0] cycle4_distance;

  logic        cycle5_valid;
  operation_t  cycle5_op;
  logic [2:0]  cycle5_distance;
  meta_t       cycle5_meta;
  buckets_t    cycle5_buckets;
  logic [7:0]  cycle5_elapsed_committed;
  logic [7:0]  cycle5_elapsed_shaper;
  logic [9:0]  cycle5_rate_committed;
  logic [11:0] cycle5_rate_shaper;
  logic [14:0] cycle5_charge;
  logic [12:0] cycle5_excess_green;
  logic [12:0] cycle5_excess_yellow;
  logic [3:0]  cycle5_slope_green;
  logic [3:0]  cycle5_slope_yellow;

  logic        cycle6_valid;
  operation_t  cycle6_op;
  logic        cycle6_chain;
  meta_t       cycle6_meta;
  buckets_t    cycle6_buckets;
  logic [14:0] cycle6_charge;
  logic [19:0] cycle6_refill;
  logic [19:0] cycle6_refill_over_committed;
  logic [19:0] cycle6_refill_less_charge;
  logic [19:0] cycle6_refill_over_both;
  logic [19:0] cycle6_refill_over_committed_less_charge;
  logic [21:0] cycle6_shaper_refill;
  logic [21:0] cycle6_shaper_refill_over;
  logic [21:0] cycle6_shaper_refill_less_length;
  logic [14:0] cycle6_committed_burst;
  logic [14:0] cycle6_excess_burst;
  logic [13:0] cycle6_shaper_burst;
  logic        cycle6_drop_green;
  logic        cycle6_drop_yellow;

  logic        cycle7_valid;
  operation_t  cycle7_op;
  meta_t       cycle7_meta;
  buckets_t    cycle7_buckets;
  logic [13:0] cycle7_shaper_refilled;
  logic [1:0]  cycle7_color;
  logic        cycle7_passed;

  // write-back copies, 1 to 3 cycles old
  logic [2:0][63:0] history_word;

  // inserted operations
  logic       window_busy_q;
  logic       window_ready;
  logic       insert_window;
  logic       insert_handover;
  logic       handover_valid;
  logic [9:0] handover_flow;

  assign window_ready = window_valid && !window_busy_q && (!window_write || adm_room);
  assign insert_window = !arr_valid && !clearing_q && window_ready;
  assign insert_handover = !arr_valid && !clearing_q && !window_ready && handover_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      window_busy_q <= 1'b0;
    end else if (insert_window) begin
      window_busy_q <= 1'b1;
    end else if (window_done) begin
      window_busy_q <= 1'b0;
    end
  end

  // cycle 1, operation select
  logic       entry_valid;
  operation_t entry_op;
  logic [2:0] entry_bank;
  logic [2:0] entry_distance;

  assign entry_valid = (arr_valid || insert_window || insert_handover) && !clearing_q;

  always_comb begin
    entry_op = '0;
    if (arr_valid) begin
      entry_op.kind = ARRIVAL;
      entry_op.flow = arr_data[31:22];
      entry_op.length = arr_data[21:6];
      entry_op.traffic_class = arr_data[5:2];
      entry_op.port = arr_data[1:0];
    end else if (insert_window) begin
      entry_op.kind = window_write ? SETTINGS : READ;
      entry_op.flow = window_flow;
      entry_op.length = window_write ? {4'd0, window_settings} : 16'd0;
    end else begin
      entry_op.kind = REFRESH;
      entry_op.flow = handover_flow;
    end
  end

  assign entry_bank = bank_of(entry_op.flow);

  // newest older operation of the same flow, 1 to 6 cycles ahead
  logic [5:0]      ahead_valid;
  logic [5:0][9:0] ahead_flow;

  assign ahead_valid = {cycle7_valid, cycle6_valid, cycle5_valid, cycle4_valid, cycle3_valid, cycle2_valid};
  assign ahead_flow = {cycle7_op.flow, cycle6_op.flow, cycle5_op.flow, cycle4_op.flow, cycle3_op.flow, cycle2_op.flow};

  always_comb begin
    entry_distance = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (ahead_valid[k] && ahead_flow[k] == entry_op.flow) begin
        entry_distance = 3'(k + 1);
      end
    end
  end

  // cycles 2 to 4
  logic [2:0] cycle2_bank;
  logic [2:0] cycle3_bank;
  logic [2:0] cycle4_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cycle2_valid <= 1'b0;
      cycle3_valid <= 1'b0;
      cycle4_valid <= 1'b0;
    end else begin
      cycle2_valid <= entry_valid;
      cycle3_valid <= cycle2_valid;
      cycle4_valid <= cycle3_valid;
    end
  end

  // an operation followed by a newer one of its flow within six cycles skips its write-back,
  // because the newer one writes the whole state later and takes its own values by forwarding
  always_ff @(posedge clk) begin
    superseded[2] <= 1'b0;
    for (int k = 3; k <= 7; k++) begin
      superseded[k] <= superseded[k - 1] || (entry_valid && entry_distance == 3'(k - 2));
    end
  end

  always_ff @(posedge clk) begin
    cycle2_op <= entry_op;
    cycle2_distance <= entry_distance;
    cycle2_bank <= entry_bank;
    cycle3_op <= cycle2_op;
    cycle3_distance <= cycle2_distance;
    cycle3_bank <= cycle2_bank;
    cycle4_op <= cycle3_op;
    cycle4_distance <= cycle3_distance;
    cycle4_bank <= cycle3_bank;
  end

  // metering banks
  logic [7:0][63:0] read_data;
  logic             refresh_read;
  logic             refresh_write;
  logic [2:0]       refresh_bank;
  logic [6:0]       refresh_address;
  logic [63:0]      refresh_word;
  logic [63:0]      clear_word;
  logic [63:0]      writeback_word;
  logic [2:0]       writeback_bank;
  logic             writeback;

  assign clear_word = {20'd0, shaper_burst[0], excess_burst[0], committed_burst[0]};

  // two write buses reach every bank, the arrival path's and a second one for the refresh and the clear
  logic [6:0]  second_address;
  logic [63:0] second_word;

  assign second_address = clearing_q ? clear_address_q : refresh_address;
  assign second_word = clearing_q ? clear_word : refresh_word;
  assign writeback_word = {cycle7_meta, cycle7_buckets};
  assign writeback_bank = bank_of(cycle7_op.flow);
  assign writeback = cycle7_valid && !superseded[7] && !(entry_valid && entry_distance == 3'd6);

  // an operation with an older one of its flow in flight takes the word from it, so it reads no macro
  // and never meets that operation's write to the same address in one cycle
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        pipe_read;
    logic        pipe_write;
    logic        bank_refresh_read;
    logic        bank_refresh_write;
    logic        ren;
    logic        wen;
    logic [6:0]  raddr;
    logic [6:0]  waddr;
    logic [63:0] wdata;

    assign pipe_read = entry_valid && entry_distance == 3'd0 && entry_bank == 3'(k);
    assign pipe_write = writeback && writeback_bank == 3'(k);
    assign bank_refresh_read = refresh_read && refresh_bank == 3'(k);
    assign bank_refresh_write = refresh_write && refresh_bank == 3'(k);

    assign ren = pipe_read || bank_refresh_read;
    assign raddr = pipe_read ? entry_op.flow[9:3] : refresh_address;
    assign wen = clearing_q || pipe_write || bank_refresh_write;

    assign waddr = pipe_write ? cycle7_op.flow[9:3] : second_address;
    assign wdata = pipe_write ? writeback_word : second_word;

    tm_sram #(
      .WORDS      (128),
      .MASK_GROUP (64)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .ren       (ren),
      .raddr     (raddr),
      .wen       (wen),
      .waddr     (waddr),
      .wdata     (wdata),
      .wmask     ({64{1'b1}}),
      .rdata     (read_data[k]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[k])
    );

    always_ff @(posedge clk) begin
      if (rst_n && !bist_cmd[0]) begin
        assert (!(pipe_read && bank_refresh_read));
        assert (!(pipe_write && bank_refresh_write));
      end
    end
  end

  // cycle 4, newest word and elapsed time
  logic [63:0] read_word;
  meta_t       word_meta;
  buckets_t    word_buckets;
  meta_t       newest_meta;
  buckets_t    newest_buckets;
  meta_t       operation_meta;

  assign read_word = read_data[cycle4_bank];
  assign word_meta = read_word[63:44];
  assign word_buckets = read_word[43:0];

  always_comb begin
    case (cycle4_distance)
      3'd1: newest_meta = cycle5_meta;
      3'd2: newest_meta = cycle6_meta;
      3'd3: newest_meta = cycle7_meta;
      3'd4: newest_meta = history_word[0][63:44];
      3'd5: newest_meta = history_word[1][63:44];
      3'd6: newest_meta = history_word[2][63:44];
      default: newest_meta = word_meta;
    endcase
  end

  always_comb begin
    case (cycle4_distance)
      3'd3: newest_buckets = cycle7_buckets;
      3'd4: newest_buckets = history_word[0][43:0];
      3'd5: newest_buckets = history_word[1][43:0];
      3'd6: newest_buckets = history_word[2][43:0];
      default: newest_buckets = word_buckets;
    endcase
  end

  // a settings write brings its own profiles and weight
  always_comb begin
    operation_meta = newest_meta;
    operation_meta.refill_time = stamp;
    if (cycle4_op.kind == SETTINGS) begin
      operation_meta.policer_profile = cycle4_op.length[1:0];
      operation_meta.shaper_profile = cycle4_op.length[3:2];
      operation_meta.weight = cycle4_op.length[11:4];
    end
  end

  logic [7:0] elapsed_committed;
  logic [7:0] elapsed_shaper;

  tm_flow_meter_elapsed u_elapsed_committed (
    .stamp       (stamp),
    .refill_time (newest_meta.refill_time),
    .exponent    (policer_exponent[newest_meta.policer_profile]),
    .elapsed     (elapsed_committed)
  );

  tm_flow_meter_elapsed u_elapsed_shaper (
    .stamp       (stamp),
    .refill_time (newest_meta.refill_time),
    .exponent    (shaper_exponent[newest_meta.shaper_profile]),
    .elapsed     (elapsed_shaper)
  );

  // cycle 4, WRED excess over the minimums
  logic [11:0] average;
  logic [12:0] excess_green;
  logic [12:0] excess_yellow;

  assign average = class_average[cycle4_op.traffic_class];
  assign excess_green = {1'b0, average} - {1'b0, green_minimum[cycle4_op.traffic_class], 4'd0};
  assign excess_yellow = {1'b0, average} - {1'b0, yellow_minimum[cycle4_op.traffic_class], 4'd0};

  logic [14:0] charge;

  assign charge = 15'(({1'b0, cycle4_op.length} + 17'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cycle5_valid <= 1'b0;
    end else begin
      cycle5_valid <= cycle4_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle5_op <= cycle4_op;
    cycle5_distance <= cycle4_distance;
    cycle5_meta <= operation_meta;
    cycle5_buckets <= newest_buckets;
    cycle5_elapsed_committed <= elapsed_committed;
    cycle5_elapsed_shaper <= elapsed_shaper;
    cycle5_rate_committed <= policer_rate[operation_meta.policer_profile];
    cycle5_rate_shaper <= shaper_rate[operation_meta.shaper_profile];
    cycle5_charge <= charge;
    cycle5_excess_green <= excess_green;
    cycle5_excess_yellow <= excess_yellow;
    cycle5_slope_green <= green_slope[cycle4_op.traffic_class];
    cycle5_slope_yellow <= yellow_slope[cycle4_op.traffic_class];
  end

  // cycle 5, refills and the sums of cycle 6
  logic [17:0] refill_committed;
  logic [19:0] refill_shaper;
  logic [14:0] committed_limit;
  logic [14:0] excess_limit;
  logic [13:0] shaper_limit;

  assign refill_committed = cycle5_rate_committed * cycle5_elapsed_committed;
  assign refill_shaper = cycle5_rate_shaper * cycle5_elapsed_shaper;
  assign committed_limit = committed_burst[cycle5_meta.policer_profile];
  assign excess_limit = excess_burst[cycle5_meta.policer_profile];
  assign shaper_limit = shaper_burst[cycle5_meta.shaper_profile];

  // cycle 5, WRED compare
  logic [11:0] random;
  logic        random_step;
  logic [12:0] probability_green;
  logic [12:0] probability_yellow;

  function automatic logic [12:0] probability(input logic [12:0] excess, input logic [3:0] slope);
    logic [26:0] shifted;
    shifted = {15'd0, excess[11:0]} << slope;
    if (excess[12] || excess == 13'd0) begin
      return 13'd0;
    end else if (shifted >= 27'd4096) begin
      return 13'd4096;
    end else begin
      return shifted[12:0];
    end
  endfunction

  assign probability_green = probability(cycle5_excess_green, cycle5_slope_green);
  assign probability_yellow = probability(cycle5_excess_yellow, cycle5_slope_yellow);
  assign random_step = cycle5_valid && cycle5_op.kind == ARRIVAL;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cycle6_valid <= 1'b0;
    end else begin
      cycle6_valid <= cycle5_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle6_op <= cycle5_op;
    cycle6_chain <= cycle5_distance == 3'd1;
    cycle6_meta <= cycle5_meta;
    cycle6_buckets <= (cycle5_distance == 3'd2) ? cycle7_buckets : cycle5_buckets;
    cycle6_charge <= cycle5_charge;
    cycle6_refill <= 20'(refill_committed);
    cycle6_refill_over_committed <= 20'(refill_committed) - 20'(committed_limit) - 20'd1;
    cycle6_refill_less_charge <= 20'(refill_committed) - 20'(cycle5_charge);
    cycle6_refill_over_both <= 20'(refill_committed) - 20'(committed_limit) - 20'(excess_limit) - 20'd1;
    cycle6_refill_over_committed_less_charge <= 20'(refill_committed) - 20'(committed_limit) - 20'(cycle5_charge);
    cycle6_shaper_refill <= 22'(refill_shaper);
    cycle6_shaper_refill_over <= 22'(refill_shaper) - 22'(shaper_limit) - 22'd1;
    cycle6_shaper_refill_less_length <= 22'(refill_shaper) - 22'(cycle5_op.length);
    cycle6_committed_burst <= committed_limit;
    cycle6_excess_burst <= excess_limit;
    cycle6_shaper_burst <= shaper_limit;
    cycle6_drop_green <= {1'b0, random} < probability_green;
    cycle6_drop_yellow <= {1'b0, random} < probability_yellow;
  end

  // cycle 6, bucket update and color
  buckets_t    updated_buckets;
  logic [13:0] shaper_refilled;
  logic [1:0]  color;
  logic        passed;

  tm_flow_meter_bucket u_bucket (
    .chain                             (cycle6_chain),
    .chain_committed                   (cycle7_buckets.committed),
    .chain_excess                      (cycle7_buckets.excess),
    .chain_shaper                      (cycle7_buckets.shaper),
    .base_committed                    (cycle6_buckets.committed),
    .base_excess                       (cycle6_buckets.excess),
    .base_shaper                       (cycle6_buckets.shaper),
    .refill                            (cycle6_refill),
    .refill_over_committed             (cycle6_refill_over_committed),
    .refill_less_charge                (cycle6_refill_less_charge),
    .refill_over_both                  (cycle6_refill_over_both),
    .refill_over_committed_less_charge (cycle6_refill_over_committed_less_charge),
    .shaper_refill                     (cycle6_shaper_refill),
    .shaper_refill_over                (cycle6_shaper_refill_over),
    .shaper_refill_less_length         (cycle6_shaper_refill_less_length),
    .committed_burst                   (cycle6_committed_burst),
    .excess_burst                      (cycle6_excess_burst),
    .shaper_burst                      (cycle6_shaper_burst),
    .charge                            (cycle6_charge),
    .length                            (cycle6_op.length),
    .arrival                           (cycle6_op.kind == ARRIVAL),
    .settings                          (cycle6_op.kind == SETTINGS),
    .drop_green                        (cycle6_drop_green),
    .drop_yellow                       (cycle6_drop_yellow),
    .committed                         (updated_buckets.committed),
    .excess                            (updated_buckets.excess),
    .shaper                            (updated_buckets.shaper),
    .shaper_refilled                   (shaper_refilled),
    .color                             (color),
    .passed                            (passed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cycle7_valid <= 1'b0;
    end else begin
      cycle7_valid <= cycle6_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle7_op <= cycle6_op;
    cycle7_meta <= cycle6_meta;
    cycle7_buckets <= updated_buckets;
    cycle7_shaper_refilled <= shaper_refilled;
    cycle7_color <= color;
    cycle7_passed <= passed;
  end

  // cycle 7, write-back copies
  always_ff @(posedge clk) begin
    history_word <= {history_word[1:0], writeback_word};
  end

  // cycle 7, verdict and admit
  logic        cycle7_arrival;
  logic [15:0] deficit;

  assign cycle7_arrival = cycle7_op.kind == ARRIVAL;
  assign deficit = (cycle7_passed && cycle7_op.length > {2'd0, cycle7_shaper_refilled}) ? cycle7_op.length - {2'd0, cycle7_shaper_refilled} : 16'd0;

  logic        vrd_valid_q;
  logic        adm_valid_q;
  logic        adm_kind_q;
  logic [9:0]  flow_q;
  logic        drop_q;
  logic [1:0]  color_q;
  logic [15:0] length_q;
  logic [3:0]  class_q;
  logic [1:0]  port_q;
  logic [7:0]  weight_q;
  logic [15:0] deficit_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      vrd_valid_q <= 1'b0;
      adm_valid_q <= 1'b0;
    end else begin
      vrd_valid_q <= cycle7_valid && cycle7_arrival;
      adm_valid_q <= cycle7_valid && ((cycle7_arrival && cycle7_passed) || cycle7_op.kind == SETTINGS);
    end
  end

  always_ff @(posedge clk) begin
    adm_kind_q <= cycle7_op.kind == SETTINGS;
    flow_q <= cycle7_op.flow;
    drop_q <= !cycle7_passed;
    color_q <= cycle7_color;
    length_q <= cycle7_arrival ? cycle7_op.length : 16'd0;
    class_q <= cycle7_op.traffic_class;
    port_q <= cycle7_op.port;
    weight_q <= cycle7_meta.weight;
    deficit_q <= deficit;
  end

  assign vrd_valid = vrd_valid_q;
  assign vrd_flow = flow_q;
  assign vrd_drop = drop_q;
  assign vrd_color = color_q;
  assign adm_valid = adm_valid_q;
  assign adm_kind = adm_kind_q;
  assign adm_flow = flow_q;
  assign adm_length = length_q;
  assign adm_class = class_q;
  assign adm_port = port_q;
  assign adm_weight = weight_q;
  assign adm_deficit = deficit_q;

  // settings window reply
  assign window_done = cycle7_valid && (cycle7_op.kind == SETTINGS || cycle7_op.kind == READ);
  assign window_word = writeback_word;

  // class state
  tm_flow_meter_wred u_wred (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .admit_valid    (adm_valid_q && !adm_kind_q),
    .admit_class    (class_q),
    .cls_dec_valid  (cls_dec_valid),
    .cls_dec_class  (cls_dec_class),
    .cls_inc_valid  (cls_inc_valid),
    .cls_inc_class  (cls_inc_class),
    .average_weight (average_weight),
    .random_step    (random_step),
    .random         (random),
    .class_depth    (class_depth),
    .class_average  (class_average)
  );

  // background refresh
  tm_flow_meter_refresh u_refresh (
    .clk              (clk),
    .rst_n            (rst_n),
    .clearing         (clearing_q),
    .paused           (bist_cmd[0]),
    .stamp            (stamp),
    .policer_rate     (policer_rate),
    .policer_exponent (policer_exponent),
    .committed_burst  (committed_burst),
    .excess_burst     (excess_burst),
    .shaper_rate      (shaper_rate),
    .shaper_exponent  (shaper_exponent),
    .shaper_burst     (shaper_burst),
    .entry_valid      (entry_valid),
    .entry_read       (entry_valid && entry_distance == 3'd0),
    .entry_flow       (entry_op.flow),
    .entry_bank       (entry_bank),
    .pipe_valid       (ahead_valid),
    .pipe_flow        (ahead_flow),
    .writeback_valid  (writeback),
    .writeback_bank   (writeback_bank),
    .read_valid       (refresh_read),
    .write_valid      (refresh_write),
    .bank             (refresh_bank),
    .address          (refresh_address),
    .read_word        (read_data[refresh_bank]),
    .write_word       (refresh_word),
    .handover_valid   (handover_valid),
    .handover_flow    (handover_flow),
    .handover_taken   (insert_handover)
  );

  // arrival acceptance
  // a waiting operation lowers arr_accept for one cycle in eight, and the top turns each such cycle
  // into one free slot, so an insertion costs one arrival slot under full load
  logic       insert_pending;
  logic [2:0] request_timer_q;
  logic       arr_accept_q;

  assign insert_pending = (window_valid && !window_busy_q) || handover_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !insert_pending) begin
      request_timer_q <= '0;
    end else begin
      request_timer_q <= request_timer_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      arr_accept_q <= 1'b0;
    end else begin
      arr_accept_q <= !clearing_q && !hold && adm_room && !(insert_pending && request_timer_q == 3'd0);
    end
  end

  assign arr_accept = arr_accept_q;
  assign clearing = clearing_q;
  assign idle = !arr_valid && !(|ahead_valid) && !vrd_valid_q && !adm_valid_q && !window_valid && !handover_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arr_valid && clearing_q));
    end
  end

endmodule
