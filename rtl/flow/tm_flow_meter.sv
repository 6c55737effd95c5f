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
  output logic              adm_ahead_valid,
  output logic [9:0]        adm_ahead_flow,
  output logic              adm_next_valid,
  output logic [9:0]        adm_next_flow,
  output logic              adm_next_dropped,
  input  logic              adm_room,
  input  logic [4:0]        cls_dec_valid,
  input  logic [19:0]       cls_dec_class,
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

  // weight, shaper profile and policer profile, as in bits 63:52 of the word
  typedef struct packed {
    logic [7:0] weight;
    logic [1:0] shaper_profile;
    logic [1:0] policer_profile;
  } settings_t;

  typedef struct packed {
    logic [13:0] shaper;
    logic [14:0] excess;
    logic [14:0] committed;
  } buckets_t;

  typedef struct packed {
    settings_t settings;
    buckets_t  buckets;
  } flow_state_t;

  function automatic logic [2:0] bank_of(input logic [9:0] flow);
    return flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]};
  endfunction

  // time and clear
  // the clear writes address time_q[6:0], because both start at zero after reset and flush
  logic        clearing_q;
  logic [15:0] time_q;
  logic [7:0]  stamp;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      clearing_q <= 1'b1;
    end else if (time_q[6:0] == 7'd127) begin
      clearing_q <= 1'b0;
    end
  end

  assign stamp = time_q[15:8];

  // pipeline registers, named by the cycle in which they are read
  logic        cycle2_valid;
  logic [1:0]  cycle2_kind;
  logic [2:0]  cycle2_flow_low;
  logic [15:0] cycle2_length;
  logic [3:0]  cycle2_class;
  logic [1:0]  cycle2_port;
  logic [2:0]  cycle2_distance;
  logic        cycle3_valid;
  operation_t  cycle3_op;
  logic [2:0]  cycle3_distance;
  logic        cycle4_valid;
  operation_t  cycle4_op;
  logic [2:0]  cycle4_distance;

  logic        cycle5_valid;
  operation_t  cycle5_op;
  logic        cycle5_distance_one;
  logic        cycle5_distance_two;
  settings_t   cycle5_settings;
  buckets_t    cycle5_buckets;
  logic [7:0]  cycle5_elapsed_committed;
  logic [7:0]  cycle5_elapsed_shaper;
  logic        cycle5_drop_green;
  logic        cycle5_drop_yellow;

  logic        cycle6_valid;
  operation_t  cycle6_op;
  logic        cycle6_chain;
  settings_t   cycle6_settings;
  buckets_t    cycle6_buckets;
  logic        cycle6_refill_large;
  logic [16:0] cycle6_refill_over_committed;
  logic [16:0] cycle6_refill_less_charge;
  logic [16:0] cycle6_refill_over_both;
  logic [16:0] cycle6_refill_over_committed_less_charge;
  logic        cycle6_shaper_refill_large;
  logic [17:0] cycle6_shaper_refill_over;
  logic [17:0] cycle6_shaper_refill_less_length;
  logic        cycle6_drop_green;
  logic        cycle6_drop_yellow;

  // the state of cycle 7 is the wrapper's write data register, and its upper flow bits the write
  // address register
  logic        cycle7_valid;
  logic [1:0]  cycle7_kind;
  logic [2:0]  cycle7_flow_low;
  logic [15:0] cycle7_length;
  logic [3:0]  cycle7_class;
  logic [1:0]  cycle7_port;
  logic [9:0]  cycle7_flow;
  logic [6:0]  cycle7_address;
  logic [63:0] cycle7_word;
  flow_state_t cycle7_state;
  logic [13:0] cycle7_shaper_refilled;
  logic [1:0]  cycle7_color;
  logic        cycle7_passed;

  // states of cycles 8 and 9
  flow_state_t [1:0] history_state;

  // inserted operations
  // a settings access is in flight while its operation is in cycles 2 to 7, and is not inserted twice
  logic       window_busy;
  logic       window_ready;
  logic       insert_window;
  logic       insert_handover;
  logic       handover_valid;
  logic [9:0] handover_flow;

  function automatic logic window_kind(input logic valid, input logic [1:0] kind);
    return valid && (kind == SETTINGS || kind == READ);
  endfunction

  assign window_ready = window_valid && !window_busy && (!window_write || adm_room);
  assign insert_window = !arr_valid && !clearing_q && window_ready;
  assign insert_handover = !arr_valid && !clearing_q && !window_ready && handover_valid;

  // cycle 1, operation select
  logic       entry_valid;
  operation_t entry_op;
  logic [2:0] entry_bank;
  logic [2:0] entry_distance;
  logic       entry_read;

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

  // newest older operation of the same flow, 1 to 5 cycles ahead
  operation_t      cycle2_op;
  logic [6:0]      cycle2_address;
  logic [4:0]      ahead_valid;
  logic [4:0][9:0] ahead_flow;

  always_comb begin
    cycle2_op.kind = cycle2_kind;
    cycle2_op.flow = {cycle2_address, cycle2_flow_low};
    cycle2_op.length = cycle2_length;
    cycle2_op.traffic_class = cycle2_class;
    cycle2_op.port = cycle2_port;
  end

  assign ahead_valid = {cycle6_valid, cycle5_valid, cycle4_valid, cycle3_valid, cycle2_valid};
  assign ahead_flow = {cycle6_op.flow, cycle5_op.flow, cycle4_op.flow, cycle3_op.flow, cycle2_op.flow};

  always_comb begin
    entry_distance = 3'd0;
    for (int k = 4; k >= 0; k--) begin
      if (ahead_valid[k] && ahead_flow[k] == entry_op.flow) begin
        entry_distance = 3'(k + 1);
      end
    end
  end

  // an operation with an older one of its flow in flight takes the word from it, so it reads no macro
  // and never meets that operation's write to the same address in one cycle
  assign entry_read = entry_valid && entry_distance == 3'd0;

  // cycles 2 to 4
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

  // the upper flow bits of cycle 2 are the read address register in the wrapper
  always_ff @(posedge clk) begin
    cycle2_kind <= entry_op.kind;
    cycle2_flow_low <= entry_op.flow[2:0];
    cycle2_length <= entry_op.length;
    cycle2_class <= entry_op.traffic_class;
    cycle2_port <= entry_op.port;
    cycle2_distance <= entry_distance;
    cycle3_op <= cycle2_op;
    cycle3_distance <= cycle2_distance;
    cycle4_op <= cycle3_op;
    cycle4_distance <= cycle3_distance;
  end

  // write-back in cycle 6, with the stamp that the operation took in cycle 4
  // an operation with a newer one of its flow 1 to 5 cycles behind skips its write-back, because the
  // newer one takes the whole state by forwarding and writes it later
  buckets_t    updated_buckets;
  logic [7:0]  writeback_stamp;
  logic [63:0] writeback_word;
  logic [2:0]  writeback_bank;
  logic        superseded;
  logic        writeback;

  assign writeback_stamp = stamp - 8'(time_q[7:0] < 8'd2);
  assign writeback_word = {cycle6_settings, writeback_stamp, updated_buckets};
  assign writeback_bank = bank_of(cycle6_op.flow);
  assign superseded = (cycle5_valid && cycle5_distance_one)
                   || (cycle4_valid && cycle4_distance == 3'd2)
                   || (cycle3_valid && cycle3_distance == 3'd3)
                   || (cycle2_valid && cycle2_distance == 3'd4)
                   || (entry_valid && entry_distance == 3'd5);
  assign writeback = cycle6_valid && !superseded;

  // metering banks
  logic [7:0]  pipe_read;
  logic [7:0]  pipe_write;
  logic [63:0] read_word;

  logic        refresh_read;
  logic        refresh_write;
  logic [2:0]  refresh_bank;
  logic [6:0]  refresh_address;
  logic [6:0]  refresh_next_address;
  logic        refresh_load;
  logic [63:0] refresh_load_word;
  logic [63:0] refresh_word;

  logic [7:0]  update_read;
  logic [7:0]  update_write;
  logic [6:0]  update_address;
  logic        update_load;
  logic [63:0] update_data;
  logic [63:0] clear_word;

  assign clear_word = {20'd0, shaper_burst[0], excess_burst[0], committed_burst[0]};

  for (genvar k = 0; k < 8; k++) begin : g_bank_enable
    assign pipe_read[k] = entry_read && entry_bank == 3'(k);
    assign pipe_write[k] = writeback && writeback_bank == 3'(k);
    assign update_read[k] = refresh_read && refresh_bank == 3'(k);
    assign update_write[k] = clearing_q || (refresh_write && refresh_bank == 3'(k));
  end

  // the refresh and the clear use the update channel in turn, and the bist takes it over
  assign update_address = clearing_q ? time_q[6:0] : refresh_next_address;
  assign update_load = clearing_q || refresh_load;
  assign update_data = clearing_q ? clear_word : refresh_load_word;

  tm_sram_group #(
    .MACROS (8),
    .WORDS  (128)
  ) u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ren           (pipe_read),
    .raddr         (entry_op.flow[9:3]),
    .raddr_q       (cycle2_address),
    .rdata         (read_word),
    .wen           (pipe_write),
    .waddr         (cycle6_op.flow[9:3]),
    .waddr_q       (cycle7_address),
    .wdata         (writeback_word),
    .wdata_q       (cycle7_word),
    .update_ren    (update_read),
    .update_wen    (update_write),
    .update_addr   (update_address),
    .update_addr_q (refresh_address),
    .update_load   (update_load),
    .update_data   (update_data),
    .update_word   (refresh_word),
    .bist_cmd      (bist_cmd),
    .bist_fail     (bist_fail)
  );

  // cycle 4, newest state
  settings_t   word_settings;
  buckets_t    word_buckets;
  settings_t   newest_settings;
  buckets_t    newest_buckets;
  settings_t   operation_settings;

  assign word_settings = read_word[63:52];
  assign word_buckets = read_word[43:0];

  always_comb begin
    case (cycle4_distance)
      3'd1: newest_settings = cycle5_settings;
      3'd2: newest_settings = cycle6_settings;
      3'd3: newest_settings = cycle7_state.settings;
      3'd4: newest_settings = history_state[0].settings;
      3'd5: newest_settings = history_state[1].settings;
      default: newest_settings = word_settings;
    endcase
  end

  always_comb begin
    case (cycle4_distance)
      3'd3: newest_buckets = cycle7_state.buckets;
      3'd4: newest_buckets = history_state[0].buckets;
      3'd5: newest_buckets = history_state[1].buckets;
      default: newest_buckets = word_buckets;
    endcase
  end

  // a settings write brings its own profiles and weight
  always_comb begin
    operation_settings = newest_settings;
    if (cycle4_op.kind == SETTINGS) begin
      operation_settings.policer_profile = cycle4_op.length[1:0];
      operation_settings.shaper_profile = cycle4_op.length[3:2];
      operation_settings.weight = cycle4_op.length[11:4];
    end
  end

  // cycle 4, elapsed time
  // a forwarded state took its stamp 1 to 5 cycles ago, so its refill time is the stamp or the one
  // before, and its elapsed time is 1 exactly when the stamp has since crossed a step of 2^X stamps
  logic [2:0] exponent_committed;
  logic [2:0] exponent_shaper;
  logic       forwarded;
  logic       stamp_crossed;
  logic [7:0] word_elapsed_committed;
  logic [7:0] word_elapsed_shaper;
  logic [7:0] elapsed_committed;
  logic [7:0] elapsed_shaper;

  assign exponent_committed = policer_exponent[newest_settings.policer_profile];
  assign exponent_shaper = shaper_exponent[newest_settings.shaper_profile];
  assign forwarded = cycle4_distance != 3'd0;
  assign stamp_crossed = time_q[7:0] < {5'd0, cycle4_distance};

  tm_flow_meter_elapsed u_elapsed_committed (
    .stamp       (stamp),
    .refill_time (read_word[51:44]),
    .exponent    (exponent_committed),
    .elapsed     (word_elapsed_committed)
  );

  tm_flow_meter_elapsed u_elapsed_shaper (
    .stamp       (stamp),
    .refill_time (read_word[51:44]),
    .exponent    (exponent_shaper),
    .elapsed     (word_elapsed_shaper)
  );

  always_comb begin
    if (forwarded) begin
      elapsed_committed = {7'd0, stamp_crossed && (stamp & ~(8'hFF << exponent_committed)) == 8'd0};
      elapsed_shaper = {7'd0, stamp_crossed && (stamp & ~(8'hFF << exponent_shaper)) == 8'd0};
    end else begin
      elapsed_committed = word_elapsed_committed;
      elapsed_shaper = word_elapsed_shaper;
    end
  end

  // cycle 4, WRED
  // random < min(4096, AVG - 16 * MIN << slope) is decided as (random >> slope) + 16 * MIN - AVG < 0,
  // which is the same for every 12-bit random number and takes one three-input sum
  logic [11:0] random;
  logic        random_step;
  logic [11:0] average;
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0] margin_green;
  logic [13:0] margin_yellow;
  // verilator lint_on UNUSEDSIGNAL

  assign average = class_average[cycle4_op.traffic_class];
  assign margin_green = {2'd0, random >> green_slope[cycle4_op.traffic_class]} + {2'd0, green_minimum[cycle4_op.traffic_class], 4'd0} - {2'd0, average};
  assign margin_yellow = {2'd0, random >> yellow_slope[cycle4_op.traffic_class]} + {2'd0, yellow_minimum[cycle4_op.traffic_class], 4'd0} - {2'd0, average};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cycle5_valid <= 1'b0;
    end else begin
      cycle5_valid <= cycle4_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycle5_op <= cycle4_op;
    cycle5_distance_one <= cycle4_distance == 3'd1;
    cycle5_distance_two <= cycle4_distance == 3'd2;
    cycle5_settings <= operation_settings;
    cycle5_buckets <= newest_buckets;
    cycle5_elapsed_committed <= elapsed_committed;
    cycle5_elapsed_shaper <= elapsed_shaper;
    cycle5_drop_green <= margin_green[13];
    cycle5_drop_yellow <= margin_yellow[13];
  end

  // cycle 5, refills and the sums of cycle 6
  logic [14:0] charge;
  logic [17:0] refill_committed;
  logic [19:0] refill_shaper;
  logic [14:0] committed_limit;
  logic [14:0] excess_limit;
  logic [13:0] shaper_limit;

  assign charge = 15'(({1'b0, cycle5_op.length} + 17'd3) >> 2);
  assign refill_committed = policer_rate[cycle5_settings.policer_profile] * cycle5_elapsed_committed;
  assign refill_shaper = shaper_rate[cycle5_settings.shaper_profile] * cycle5_elapsed_shaper;
  assign committed_limit = committed_burst[cycle5_settings.policer_profile];
  assign excess_limit = excess_burst[cycle5_settings.policer_profile];
  assign shaper_limit = shaper_burst[cycle5_settings.shaper_profile];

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
    cycle6_chain <= cycle5_valid && cycle5_distance_one;
    cycle6_settings <= cycle5_settings;
    cycle6_buckets <= cycle5_distance_two ? cycle7_state.buckets : cycle5_buckets;
    cycle6_refill_large <= refill_committed[17:16] != 2'd0;
    cycle6_refill_over_committed <= 17'(refill_committed) - 17'(committed_limit) - 17'd1;
    cycle6_refill_less_charge <= 17'(refill_committed) - 17'(charge);
    cycle6_refill_over_both <= 17'(refill_committed) - 17'(committed_limit) - 17'(excess_limit) - 17'd1;
    cycle6_refill_over_committed_less_charge <= 17'(refill_committed) - 17'(committed_limit) - 17'(charge);
    cycle6_shaper_refill_large <= refill_shaper[19:16] != 4'd0;
    cycle6_shaper_refill_over <= 18'(refill_shaper) - 18'(shaper_limit) - 18'd1;
    cycle6_shaper_refill_less_length <= 18'(refill_shaper) - 18'(cycle5_op.length);
    cycle6_drop_green <= cycle5_drop_green;
    cycle6_drop_yellow <= cycle5_drop_yellow;
  end

  // cycle 6, bucket update and color
  logic [13:0] shaper_refilled;
  logic [1:0]  color;
  logic        passed;

  tm_flow_meter_bucket u_bucket (
    .chain                             (cycle6_chain),
    .chain_committed                   (cycle7_state.buckets.committed),
    .chain_excess                      (cycle7_state.buckets.excess),
    .chain_shaper                      (cycle7_state.buckets.shaper),
    .base_committed                    (cycle6_buckets.committed),
    .base_excess                       (cycle6_buckets.excess),
    .base_shaper                       (cycle6_buckets.shaper),
    .refill_large                      (cycle6_refill_large),
    .refill_over_committed             (cycle6_refill_over_committed),
    .refill_less_charge                (cycle6_refill_less_charge),
    .refill_over_both                  (cycle6_refill_over_both),
    .refill_over_committed_less_charge (cycle6_refill_over_committed_less_charge),
    .shaper_refill_large               (cycle6_shaper_refill_large),
    .shaper_refill_over                (cycle6_shaper_refill_over),
    .shaper_refill_less_length         (cycle6_shaper_refill_less_length),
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
    cycle7_kind <= cycle6_op.kind;
    cycle7_flow_low <= cycle6_op.flow[2:0];
    cycle7_length <= cycle6_op.length;
    cycle7_class <= cycle6_op.traffic_class;
    cycle7_port <= cycle6_op.port;
    cycle7_shaper_refilled <= shaper_refilled;
    cycle7_color <= color;
    cycle7_passed <= passed && cycle6_op.length != 16'd0;
  end

  assign cycle7_flow = {cycle7_address, cycle7_flow_low};
  assign cycle7_state = {cycle7_word[63:52], cycle7_word[43:0]};

  always_ff @(posedge clk) begin
    history_state <= {history_state[0], cycle7_state};
  end

  // cycle 7, verdict and admit
  logic        cycle7_arrival;
  logic [15:0] deficit;

  assign cycle7_arrival = cycle7_kind == ARRIVAL;
  assign deficit = (cycle7_passed && cycle7_length > {2'd0, cycle7_shaper_refilled}) ? cycle7_length - {2'd0, cycle7_shaper_refilled} : 16'd0;

  logic        vrd_valid_q;
  logic        adm_valid_q;
  logic        adm_kind_q;
  logic [9:0]  flow_q;
  logic        drop_q;
  logic [1:0]  color_q;
  logic [15:0] length_q;
  logic [3:0]  class_q;
  logic [1:0]  port_q;
  logic [15:0] deficit_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      vrd_valid_q <= 1'b0;
      adm_valid_q <= 1'b0;
    end else begin
      vrd_valid_q <= cycle7_valid && cycle7_arrival;
      adm_valid_q <= cycle7_valid && (cycle7_passed || cycle7_kind == SETTINGS);
    end
  end

  always_ff @(posedge clk) begin
    adm_kind_q <= cycle7_kind == SETTINGS;
    flow_q <= cycle7_flow;
    drop_q <= !cycle7_passed;
    color_q <= cycle7_color;
    length_q <= cycle7_arrival ? cycle7_length : 16'd0;
    class_q <= cycle7_class;
    port_q <= cycle7_port;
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
  assign adm_deficit = deficit_q;

  // the weight of the state of cycle 8
  assign adm_weight = history_state[0].settings.weight;

  // the operation that may reach the schedule side as an admit four cycles
  // later, since the pipeline never stalls
  assign adm_ahead_valid = cycle4_valid && (cycle4_op.kind == ARRIVAL || cycle4_op.kind == SETTINGS);
  assign adm_ahead_flow = cycle4_op.flow;

  // the admit of the next cycle
  assign adm_next_valid = cycle7_valid && (cycle7_passed || cycle7_kind == SETTINGS);
  assign adm_next_flow = cycle7_flow;
  assign adm_next_dropped = cycle7_valid && cycle7_arrival && !cycle7_passed;

  assign window_busy = window_kind(cycle2_valid, cycle2_kind)
                    || window_kind(cycle3_valid, cycle3_op.kind)
                    || window_kind(cycle4_valid, cycle4_op.kind)
                    || window_kind(cycle5_valid, cycle5_op.kind)
                    || window_kind(cycle6_valid, cycle6_op.kind)
                    || window_kind(cycle7_valid, cycle7_kind);

  // settings window reply
  assign window_done = window_kind(cycle7_valid, cycle7_kind);
  assign window_word = cycle7_word;

  // class state
  tm_flow_meter_wred u_wred (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .rotation       (time_q[3:0]),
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
    .entry_read       (entry_read),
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
    .next_address     (refresh_next_address),
    .word             (refresh_word),
    .load             (refresh_load),
    .load_word        (refresh_load_word),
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

  assign insert_pending = (window_valid && !window_busy) || handover_valid;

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
  assign idle = !arr_valid && !(|ahead_valid) && !cycle7_valid && !vrd_valid_q && !adm_valid_q && !window_valid && !handover_valid;

  // registers start random in simulation, so the checks wait for the first
  // reset. The flop has no load in synthesis, which ignores assertions.
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && rst_n) begin
      assert (!(arr_valid && clearing_q));
    end
  end

endmodule
