// the package stands in the top's file, which sorts before the other files of
// the schedule side, so that tools reading the files in name order meet it
// before its users
// verilator lint_off DECLFILENAME
package tm_flow_sched_pkg;
// verilator lint_on DECLFILENAME

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] QUEUED = 2'd1;

  typedef struct packed {
    logic        spare;
    logic        owed;
    logic [17:0] tag;
    logic [15:0] head;
    logic [3:0]  class_id;
    logic [1:0]  port;
    logic [1:0]  state;
    logic [11:0] deficit;
    logic [7:0]  weight;
  } word_t;

  typedef struct packed {
    logic        valid;
    logic        kind;
    logic [9:0]  flow;
    logic [15:0] length;
    logic [3:0]  class_id;
    logic [1:0]  port;
    logic [7:0]  weight;
    logic [11:0] deficit;
    logic        read;
  } admit_t;

  // what an admit in the lane knows of its flow's word, from its own read or
  // from a later decision or close
  typedef struct packed {
    logic        valid;
    logic        queued;
    logic [3:0]  class_id;
    logic [1:0]  port;
    logic [11:0] deficit;
    logic [7:0]  weight;
    logic        deferred;
  } known_t;

  // a decision or close that changed a word
  typedef struct packed {
    logic [9:0] flow;
    known_t     state;
  } event_t;

  // these functions read only some bits of their arguments
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [2:0] bank_of(input logic [9:0] flow);
    return flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]};
  endfunction

  function automatic logic [6:0] address_of(input logic [9:0] flow);
    return flow[9:3];
  endfunction

  // one-hot selects are formed by compares rather than shifts, so that an
  // unknown flow or port with a low valid gives a known zero in four-state
  // simulation
  function automatic logic [7:0] bank_select(input logic valid, input logic [9:0] flow);
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      result[k] = valid && bank_of(flow) == 3'(k);
    end
    return result;
  endfunction

  function automatic logic [3:0] port_select(input logic valid, input logic [1:0] port);
    logic [3:0] result;
    for (int p = 0; p < 4; p++) begin
      result[p] = valid && port == 2'(p);
    end
    return result;
  endfunction

  // stands in for $onehot0, which some simulators get wrong on a select of a
  // packed array
  function automatic logic at_most_one(input logic [31:0] bits);
    return (bits & (bits - 32'd1)) == 32'd0;
  endfunction

  // a is earlier than b when (a - b) mod 2^18 >= 2^17
  function automatic logic earlier(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] difference;
    difference = a - b;
    return difference[17];
  endfunction

  function automatic logic [17:0] later_of(input logic [17:0] a, input logic [17:0] b);
    return earlier(a, b) ? b : a;
  endfunction

  function automatic logic stale_distance(input logic [17:0] vtime, input logic [17:0] prev);
    logic [17:0] distance;
    distance = vtime - prev;
    return distance[17:16] != 2'b00;
  endfunction

  // length plus deficit, the deficit in 16-byte units
  function automatic logic [16:0] charge(input logic [15:0] length, input logic [11:0] deficit);
    return {1'b0, length} + {1'b0, deficit, 4'b0000};
  endfunction

  // the product with weight + 1 is formed in two halves of the multiplier,
  // charge * (weight + 1)[4:0] and charge * (weight + 1)[8:5], so that each
  // half fits one cycle
  typedef struct packed {
    logic [21:0] low;
    logic [20:0] high;
  } halves_t;

  function automatic logic [8:0] factor_of(input logic [7:0] weight);
    return {1'b0, weight} + 9'd1;
  endfunction

  function automatic halves_t halves(input logic [16:0] charged, input logic [8:0] factor);
    halves_t result;
    result.low = 22'(charged) * 22'(factor[4:0]);
    result.high = 21'(charged) * 21'(factor[8:5]);
    return result;
  endfunction

  // (low + 32 * high) >> 4 equals (low >> 4) + 2 * high
  function automatic logic [22:0] scaled(input halves_t value);
    return 23'(value.low[21:4]) + {1'b0, value.high, 1'b0};
  endfunction

  function automatic logic [15:0] saturate(input logic [22:0] value);
    return (value[22:16] != 7'd0) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic overflows(input halves_t value);
    logic [22:0] sum;
    sum = scaled(value);
    return sum[22:16] != 7'd0;
  endfunction

  // verilator lint_on UNUSEDSIGNAL
  // write mask of a partial write by field
  function automatic logic [63:0] field_mask(input logic weight, input logic deficit, input logic state,
                                             input logic place, input logic head, input logic tag,
                                             input logic owed);
    word_t mask;
    mask.weight = {8{weight}};
    mask.deficit = {12{deficit}};
    mask.state = {2{state}};
    mask.port = {2{place}};
    mask.class_id = {4{place}};
    mask.head = {16{head}};
    mask.tag = {18{tag}};
    mask.owed = owed;
    mask.spare = owed;
    return mask;
  endfunction

endpackage

module tm_flow_sched
  import tm_flow_sched_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic [14:0] bist_cmd,
  output logic [7:0]  bist_fail,
  output logic        clearing,
  output logic        idle,

  // admits from the arrival path
  input  logic        adm_valid,
  input  logic        adm_kind,
  input  logic [9:0]  adm_flow,
  input  logic [15:0] adm_length,
  input  logic [3:0]  adm_class,
  input  logic [1:0]  adm_port,
  input  logic [7:0]  adm_weight,
  input  logic [15:0] adm_deficit,
  output logic        adm_room,
  output logic        cls_dec_valid,
  output logic [3:0]  cls_dec_class,
  output logic        cls_inc_valid,
  output logic [3:0]  cls_inc_class,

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

  // head-length returns
  input  logic [3:0]  ret_valid,
  input  logic [39:0] ret_flow,
  input  logic [63:0] ret_length,
  output logic [3:0]  ret_credit,

  // registers at 0x0800 to 0x0FFF
  input  logic        scfg_valid,
  input  logic        scfg_write,
  input  logic [10:0] scfg_addr,
  input  logic [31:0] scfg_wdata,
  output logic        scfg_done,
  output logic        scfg_error,
  output logic [31:0] scfg_rdata
);

  localparam int ENTRIES = INFLIGHT_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic restart;

  assign restart = !rst_n || flush;

  // bist command fields
  logic       bist_en;
  logic       bist_wen;
  logic       bist_ren;
  logic       bist_check;
  logic       bist_invert;
  logic [1:0] bist_kind;
  logic [6:0] bist_addr;

  assign bist_en = bist_cmd[0];
  assign bist_wen = bist_cmd[1];
  assign bist_ren = bist_cmd[2];
  assign bist_check = bist_cmd[3];
  assign bist_invert = bist_cmd[5];
  assign bist_kind = bist_cmd[7:6];
  assign bist_addr = bist_cmd[14:8];

  // every background repeats one pair of bits, odd bit over even bit
  function automatic logic [1:0] background(input logic [1:0] kind, input logic row, input logic invert);
    logic [1:0] pair;
    case (kind)
      2'd0: pair = 2'b00;
      2'd1: pair = {!row, row};
      2'd2: pair = 2'b10;
      default: pair = {row, row};
    endcase
    return pair ^ {2{invert}};
  endfunction

  // post-reset clear
  // the clear and the bist write all eight macros at once through the fill
  // registers, and the bist address takes the clear address register
  logic       clearing_q;
  logic [6:0] clear_address_q;
  logic       fill_q;
  logic [1:0] fill_pattern_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      clearing_q <= 1'b1;
    end else if (clearing_q && clear_address_q == 7'd127 && !bist_en) begin
      clearing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      clear_address_q <= bist_addr;
      fill_q <= bist_wen;
      fill_pattern_q <= background(bist_kind, bist_addr[0], bist_invert);
    end else if (restart) begin
      clear_address_q <= '0;
      fill_q <= 1'b1;
      fill_pattern_q <= 2'b00;
    end else begin
      if (clearing_q) begin
        clear_address_q <= clear_address_q + 7'd1;
      end
      fill_q <= clearing_q && clear_address_q != 7'd127;
      fill_pattern_q <= 2'b00;
    end
  end

  assign clearing = clearing_q;

  // expected word, delayed to the cycle in which the macros drive the read word
  logic [1:0]      bist_check_q;
  logic [1:0][1:0] bist_expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_check_q <= '0;
    end else begin
      bist_check_q <= {bist_check_q[0], bist_en && bist_ren && bist_check};
    end
  end

  always_ff @(posedge clk) begin
    bist_expect_q <= {bist_expect_q[0], background(bist_kind, bist_addr[0], bist_invert)};
  end

  // input registers of returns and enqueue credits
  // a return is matched in the cycle in which it stands in its register, so
  // its slot is free again at once
  logic [3:0]       return_valid_q;
  logic [3:0][9:0]  return_flow_q;
  logic [3:0][15:0] return_length_q;
  logic [3:0]       enq_credit_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      return_valid_q <= '0;
      enq_credit_q <= '0;
    end else begin
      return_valid_q <= ret_valid;
      enq_credit_q <= enq_credit;
    end
  end

  always_ff @(posedge clk) begin
    return_flow_q <= ret_flow;
    return_length_q <= ret_length;
  end

  assign ret_credit = return_valid_q;

  // virtual times
  logic [3:0][17:0] vtime_q;

  // enqueue credits, eight slots a queue
  // the return lane and the sweeper leave the last credit to the admit lane,
  // which cannot wait
  logic [3:0][3:0] credits_q;
  logic [3:0]      credit_ready;
  logic [3:0]      credit_spare;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ready[p] = credits_q[p] != 4'd0;
      credit_spare[p] = credits_q[p] >= 4'd2;
    end
  end

  // read words at the macro outputs
  // under test_mode every reader takes the admit lane's write register instead
  logic [7:0][63:0] bank_rdata;
  word_t            bypass_word;

  function automatic word_t read_word(input logic [7:0][63:0] words, input logic [2:0] bank,
                                      input logic bypass, input word_t bypass_value);
    return bypass ? bypass_value : word_t'(words[bank]);
  endfunction

  // in-flight table
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][9:0]   entry_flow;
  logic [ENTRIES-1:0][1:0]   entry_port;
  logic [ENTRIES-1:0][17:0]  entry_prev;
  logic [ENTRIES-1:0]        entry_stale;
  logic [ENTRIES-1:0][3:0]   entry_class;
  logic [ENTRIES-1:0]        entry_returned;
  logic [ENTRIES-1:0][15:0]  entry_length;
  logic [ENTRIES-1:0][11:0]  entry_deficit;
  logic [ENTRIES-1:0][7:0]   entry_weight;
  logic [INDEX_BITS-1:0]     free_index;
  logic                      table_full;
  logic [2:0]                stray_count;

  // admit lane
  logic               update_valid;
  logic [ENTRIES-1:0] update_select;
  logic               update_kind;
  logic [15:0]        update_length;
  logic [11:0]        update_deficit;
  logic [7:0]         update_weight;
  logic               admit_pending_valid;
  logic [9:0]         admit_pending_flow;
  logic               admit_queued_write;
  event_t             close_event;
  logic [2:0]         admit_data_bank;
  word_t              admit_data_word;
  logic               admit_read_valid;
  logic               admit_read_possible;
  logic [9:0]         admit_read_flow;
  logic               admit_write_valid;
  logic [9:0]         admit_write_flow;
  word_t              admit_write_word;
  logic               admit_write_deficit;
  logic               admit_write_rest;
  logic               admit_enq_valid;
  logic [1:0]         admit_enq_port;
  logic [9:0]         admit_enq_flow;
  logic [17:0]        admit_enq_tag;
  logic               admit_owed;
  logic               admit_mismatch;
  logic               admit_dec_valid;
  logic [3:0]         admit_dec_class;
  logic               admit_inc_valid;
  logic [3:0]         admit_inc_class;
  logic               admit_busy;
  logic [ENTRIES-1:0] unloaded;

  assign admit_data_word = read_word(bank_rdata, admit_data_bank, test_mode, bypass_word);

  tm_flow_sched_admit #(
    .ENTRIES (ENTRIES)
  ) u_admit (
    .clk            (clk),
    .restart        (restart),
    .adm_valid      (adm_valid),
    .adm_kind       (adm_kind),
    .adm_flow       (adm_flow),
    .adm_length     (adm_length),
    .adm_class      (adm_class),
    .adm_port       (adm_port),
    .adm_weight     (adm_weight),
    .adm_deficit    (adm_deficit),
    .entry_valid    (entry_valid),
    .entry_flow     (entry_flow),
    .entry_port     (entry_port),
    .entry_class    (entry_class),
    .entry_loaded   (~unloaded),
    .update_valid   (update_valid),
    .update_select  (update_select),
    .update_kind    (update_kind),
    .update_length  (update_length),
    .update_deficit (update_deficit),
    .update_weight  (update_weight),
    .pending_valid  (admit_pending_valid),
    .pending_flow   (admit_pending_flow),
    .pending_write  (admit_queued_write),
    .close_event    (close_event),
    .data_bank      (admit_data_bank),
    .data_word      (admit_data_word),
    .vtime          (vtime_q),
    .credit_ready   (credit_ready),
    .read_valid     (admit_read_valid),
    .read_possible  (admit_read_possible),
    .read_flow      (admit_read_flow),
    .write_valid    (admit_write_valid),
    .write_flow     (admit_write_flow),
    .write_word     (admit_write_word),
    .write_deficit  (admit_write_deficit),
    .write_rest     (admit_write_rest),
    .enq_valid      (admit_enq_valid),
    .enq_port       (admit_enq_port),
    .enq_flow       (admit_enq_flow),
    .enq_tag        (admit_enq_tag),
    .owed           (admit_owed),
    .mismatch       (admit_mismatch),
    .dec_valid      (admit_dec_valid),
    .dec_class      (admit_dec_class),
    .inc_valid      (admit_inc_valid),
    .inc_class      (admit_inc_class),
    .busy           (admit_busy)
  );

  // look-up lane
  logic [3:0]            dec_count;
  logic                  dec_held_q;
  logic                  lookup_issue;
  logic [1:0]            lookup_port;
  logic [9:0]            lookup_flow;
  logic [2:0]            lookup_data_bank;
  word_t                 lookup_data_word;
  logic                  load_valid;
  logic [INDEX_BITS-1:0] load_index;
  logic                  load_keep_weight;
  logic                  load_keep_deficit;
  logic                  decide_valid;
  logic [1:0]            decide_port;
  logic [17:0]           decide_vtime;
  logic [3:0]            decide_class;
  logic [7:0]            head_banks;
  logic                  lookup_blocked;
  logic                  lookup_busy;

  assign lookup_data_word = read_word(bank_rdata, lookup_data_bank, test_mode, bypass_word);

  tm_flow_sched_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk                 (clk),
    .restart             (restart),
    .clearing            (clearing_q),
    .lku_valid           (lku_valid),
    .lku_flow            (lku_flow),
    .lku_credit          (lku_credit),
    .lkr_valid           (lkr_valid),
    .lkr_flow            (lkr_flow),
    .lkr_length          (lkr_length),
    .admit_read_possible (admit_read_possible),
    .admit_read_flow     (admit_read_flow),
    .admit_write_valid   (admit_write_valid),
    .admit_write_flow    (admit_write_flow),
    .admit_queued_write  (admit_queued_write),
    .dec_held            (dec_held_q),
    .table_full          (table_full),
    .free_index          (free_index),
    .entry_flow          (entry_flow),
    .entry_port          (entry_port),
    .entry_prev          (entry_prev),
    .entry_class         (entry_class),
    .update_valid        (update_valid),
    .update_select       (update_select),
    .update_kind         (update_kind),
    .issue               (lookup_issue),
    .issue_port          (lookup_port),
    .issue_flow          (lookup_flow),
    .unloaded            (unloaded),
    .data_bank           (lookup_data_bank),
    .data_word           (lookup_data_word),
    .vtime               (vtime_q),
    .load_valid          (load_valid),
    .load_index          (load_index),
    .load_keep_weight    (load_keep_weight),
    .load_keep_deficit   (load_keep_deficit),
    .decide_valid        (decide_valid),
    .decide_port         (decide_port),
    .decide_vtime        (decide_vtime),
    .decide_class        (decide_class),
    .head_banks          (head_banks),
    .blocked_by_admit    (lookup_blocked),
    .busy                (lookup_busy)
  );

  // the table marks stale entries in the cycle after V moves
  logic       moved_valid_q;
  logic [1:0] moved_port_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      vtime_q <= '0;
      moved_valid_q <= 1'b0;
    end else begin
      if (decide_valid) begin
        vtime_q[decide_port] <= decide_vtime;
      end
      moved_valid_q <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    moved_port_q <= decide_port;
  end

  // return lane
  logic                  take_valid;
  logic [INDEX_BITS-1:0] take_index;
  logic                  release_valid;
  logic [ENTRIES-1:0]    lane_entries;
  logic                  close_valid;
  logic [INDEX_BITS-1:0] close_index;
  logic                  close_write_valid;
  logic [9:0]            close_write_flow;
  word_t                 close_write_word;
  logic                  close_write_queued;
  logic                  close_enq_valid;
  logic [1:0]            close_enq_port;
  logic [9:0]            close_enq_flow;
  logic [17:0]           close_enq_tag;
  logic                  close_pending_valid;
  logic [9:0]            close_pending_flow;
  logic                  close_blocked;
  logic                  return_busy;
  logic                  sweep_pending;

  tm_flow_sched_return #(
    .ENTRIES (ENTRIES)
  ) u_return (
    .clk               (clk),
    .restart           (restart),
    .entry_valid       (entry_valid),
    .entry_flow        (entry_flow),
    .entry_port        (entry_port),
    .entry_prev        (entry_prev),
    .entry_stale       (entry_stale),
    .entry_class       (entry_class),
    .entry_returned    (entry_returned),
    .entry_length      (entry_length),
    .entry_deficit     (entry_deficit),
    .entry_weight      (entry_weight),
    .admit_valid       (update_valid),
    .admit_kind        (update_kind),
    .admit_flow        (admit_pending_flow),
    .admit_length      (update_length),
    .admit_deficit     (update_deficit),
    .admit_weight      (update_weight),
    .take_valid        (take_valid),
    .take_index        (take_index),
    .release_valid     (release_valid),
    .close_valid       (close_valid),
    .close_index       (close_index),
    .lane              (lane_entries),
    .vtime             (vtime_q),
    .admit_write_valid (admit_write_valid),
    .admit_write_flow  (admit_write_flow),
    .admit_enq_valid   (admit_enq_valid),
    .admit_enq_port    (admit_enq_port),
    .credit_spare      (credit_spare),
    .sweep_pending     (sweep_pending),
    .write_valid       (close_write_valid),
    .write_flow        (close_write_flow),
    .write_word        (close_write_word),
    .write_queued      (close_write_queued),
    .enq_valid         (close_enq_valid),
    .enq_port          (close_enq_port),
    .enq_flow          (close_enq_flow),
    .enq_tag           (close_enq_tag),
    .close_event       (close_event),
    .pending_valid     (close_pending_valid),
    .pending_flow      (close_pending_flow),
    .blocked_by_admit  (close_blocked),
    .busy              (return_busy)
  );

  tm_flow_sched_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .clk               (clk),
    .restart           (restart),
    .alloc_valid       (lookup_issue),
    .alloc_flow        (lookup_flow),
    .alloc_port        (lookup_port),
    .free_index        (free_index),
    .full              (table_full),
    .load_valid        (load_valid),
    .load_index        (load_index),
    .load_keep_weight  (load_keep_weight),
    .load_keep_deficit (load_keep_deficit),
    .load_word         (lookup_data_word),
    .unloaded          (unloaded),
    .moved_valid       (moved_valid_q),
    .moved_port        (moved_port_q),
    .vtime             (vtime_q),
    .update_valid      (update_valid),
    .update_select     (update_select),
    .update_kind       (update_kind),
    .update_length     (update_length),
    .update_deficit    (update_deficit),
    .update_weight     (update_weight),
    .return_valid      (return_valid_q),
    .return_flow       (return_flow_q),
    .return_length     (return_length_q),
    .stray_count       (stray_count),
    .take_valid        (take_valid),
    .take_index        (take_index),
    .release_valid     (release_valid),
    .close_valid       (close_valid),
    .close_index       (close_index),
    .lane              (lane_entries),
    .entry_valid       (entry_valid),
    .entry_flow        (entry_flow),
    .entry_port        (entry_port),
    .entry_prev        (entry_prev),
    .entry_stale       (entry_stale),
    .entry_class       (entry_class),
    .entry_returned    (entry_returned),
    .entry_length      (entry_length),
    .entry_deficit     (entry_deficit),
    .entry_weight      (entry_weight)
  );

  // owed enqueues
  // the sweeper reads after the lanes and the waiting look-ups, and writes
  // through the return lane's registers, which give way to it
  logic [7:0]  admit_read_banks;
  logic        sweep_read_valid;
  logic [9:0]  sweep_read_flow;
  logic [2:0]  sweep_data_bank;
  word_t       sweep_data_word;
  logic        sweep_send;
  logic [9:0]  sweep_flow;
  logic [1:0]  sweep_port;
  logic [17:0] sweep_tag;
  logic [10:0] owed_count;
  logic        sweep_busy;

  assign admit_read_banks = bank_select(admit_read_possible, admit_read_flow);
  assign sweep_data_word = read_word(bank_rdata, sweep_data_bank, test_mode, bypass_word);

  tm_flow_sched_sweep u_sweep (
    .clk                 (clk),
    .restart             (restart),
    .owed_add            (admit_owed),
    .owed_flow           (admit_write_flow),
    .read_banks          (admit_read_banks | head_banks),
    .admit_pending_valid (admit_pending_valid),
    .admit_pending_flow  (admit_pending_flow),
    .close_pending_valid (close_pending_valid),
    .close_pending_flow  (close_pending_flow),
    .admit_valid         (adm_valid),
    .admit_flow          (adm_flow),
    .admit_write_valid   (admit_write_valid),
    .admit_write_flow    (admit_write_flow),
    .admit_enq_valid     (admit_enq_valid),
    .admit_enq_port      (admit_enq_port),
    .credit_spare        (credit_spare),
    .vtime               (vtime_q),
    .data_bank           (sweep_data_bank),
    .data_word           (sweep_data_word),
    .read_valid          (sweep_read_valid),
    .read_flow           (sweep_read_flow),
    .pending             (sweep_pending),
    .send                (sweep_send),
    .send_flow           (sweep_flow),
    .send_port           (sweep_port),
    .send_tag            (sweep_tag),
    .owed_count          (owed_count),
    .busy                (sweep_busy)
  );

  logic [7:0] sweep_read_banks;

  assign sweep_read_banks = bank_select(sweep_read_valid, sweep_read_flow);

  // registers and the word window, which reads last
  logic [15:0] stray_q;
  logic [15:0] mismatch_q;
  logic        window_valid;
  logic [9:0]  window_flow;
  logic        window_grant;
  logic [63:0] window_word;
  logic        regs_busy;

  assign window_grant = window_valid && !clearing_q
                     && !admit_read_banks[bank_of(window_flow)]
                     && !head_banks[bank_of(window_flow)]
                     && !sweep_read_banks[bank_of(window_flow)]
                     && !(admit_pending_valid && admit_pending_flow == window_flow)
                     && !(close_pending_valid && close_pending_flow == window_flow)
                     && !(sweep_pending && sweep_flow == window_flow);
  assign window_word = read_word(bank_rdata, bank_of(window_flow), test_mode, bypass_word);

  tm_flow_sched_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scfg_valid   (scfg_valid),
    .scfg_write   (scfg_write),
    .scfg_addr    (scfg_addr),
    .scfg_wdata   (scfg_wdata),
    .scfg_done    (scfg_done),
    .scfg_error   (scfg_error),
    .scfg_rdata   (scfg_rdata),
    .vtime        (vtime_q),
    .stray        (stray_q),
    .mismatch     (mismatch_q),
    .owed_count   (owed_count),
    .entry_valid  (entry_valid),
    .entry_flow   (entry_flow),
    .window_valid (window_valid),
    .window_flow  (window_flow),
    .window_grant (window_grant),
    .window_word  (window_word),
    .busy         (regs_busy)
  );

  // read ports
  // the readers give way to each other by the rules above, so at most one
  // meets a bank
  // the requests of a bank are gathered in a variable of their own, because
  // some simulators take no further select after a variable index
  logic [7:0]      bank_ren;
  logic [7:0][6:0] bank_raddr;
  logic [7:0][3:0] readers;
  logic [7:0]      admit_reads;
  logic [7:0]      lookup_reads;
  logic [7:0]      window_reads;
  logic [3:0]      bank_readers;

  assign admit_reads = bank_select(admit_read_valid, admit_read_flow);
  assign lookup_reads = bank_select(lookup_issue, lookup_flow);
  assign window_reads = bank_select(window_grant, window_flow);

  always_comb begin
    bank_readers = '0;
    for (int k = 0; k < 8; k++) begin
      bank_readers = {window_reads[k], sweep_read_banks[k], lookup_reads[k], admit_reads[k]};
      readers[k] = bank_readers;
      bank_ren[k] = |bank_readers && !clearing_q;
      bank_raddr[k] = ({7{bank_readers[0]}} & address_of(admit_read_flow))
                    | ({7{bank_readers[1]}} & address_of(lookup_flow))
                    | ({7{bank_readers[2]}} & address_of(sweep_read_flow))
                    | ({7{bank_readers[3]}} & address_of(window_flow));
    end
  end

  // writer registers of the admit lane and of the return lane, which the
  // sweeper also uses
  logic [6:0]  admit_waddr_q;
  word_t       admit_wdata_q;
  logic        admit_deficit_q;
  logic        admit_rest_q;
  logic [6:0]  close_waddr_q;
  word_t       close_wdata_q;
  logic        close_main_q;
  logic        close_tag_q;
  logic        close_owed_q;
  word_t       sweep_word;

  always_comb begin
    sweep_word = '0;
    sweep_word.tag = sweep_tag;
  end

  always_ff @(posedge clk) begin
    admit_waddr_q <= address_of(admit_write_flow);
    admit_wdata_q <= admit_write_word;
    admit_deficit_q <= admit_write_deficit;
    admit_rest_q <= admit_write_rest;
    if (sweep_send) begin
      close_waddr_q <= address_of(sweep_flow);
      close_wdata_q <= sweep_word;
      close_main_q <= 1'b0;
      close_tag_q <= 1'b1;
      close_owed_q <= 1'b1;
    end else begin
      close_waddr_q <= address_of(close_write_flow);
      close_wdata_q <= close_write_word;
      close_main_q <= 1'b1;
      close_tag_q <= close_write_queued;
      close_owed_q <= 1'b0;
    end
  end

  assign bypass_word = admit_wdata_q;

  logic [1:0][6:0]  lane_waddr;
  logic [1:0][63:0] lane_wdata;
  logic [1:0][63:0] lane_wmask;
  logic [7:0][1:0]  writers;
  logic [7:0]       admit_writes;
  logic [7:0]       close_writes;

  assign lane_waddr = {close_waddr_q, admit_waddr_q};
  assign lane_wdata = {close_wdata_q, admit_wdata_q};
  assign lane_wmask[0] = field_mask(1'b1, admit_deficit_q, admit_rest_q, admit_rest_q, admit_rest_q,
                                    admit_rest_q, admit_rest_q);
  assign lane_wmask[1] = field_mask(close_main_q, close_main_q, close_main_q, 1'b0, close_main_q,
                                    close_tag_q, close_owed_q);

  assign admit_writes = bank_select(admit_write_valid, admit_write_flow);
  assign close_writes = bank_select(close_write_valid, close_write_flow)
                      | bank_select(sweep_send, sweep_flow);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      writers[k] = {close_writes[k], admit_writes[k]};
    end
  end

  // registers start random in simulation, so the checks below wait for the
  // first reset. The flop has no load in synthesis, which ignores assertions.
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (restart) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      assert (!(close_write_valid && sweep_send));
      for (int k = 0; k < 8; k++) begin
        assert (at_most_one(32'(readers[k])));
        assert (at_most_one(32'(writers[k])));
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    tm_sram_lane #(
      .WORDS   (128),
      .WRITERS (2)
    ) u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .ren           (bank_ren[k]),
      .raddr         (bank_raddr[k]),
      .wsel          (writers[k]),
      .lane_waddr    (lane_waddr),
      .lane_wdata    (lane_wdata),
      .lane_wmask    (lane_wmask),
      .fill          (fill_q),
      .fill_waddr    (clear_address_q),
      .fill_wdata    ({32{fill_pattern_q}}),
      .rdata         (bank_rdata[k]),
      .bist_cmd      (bist_cmd),
      .bist_check    (bist_check_q[1]),
      .bist_expected ({32{bist_expect_q[1]}}),
      .bist_fail     (bist_fail[k])
    );
  end

  // enqueue output registers
  // the admit lane, the sweeper and the return lane never meet on a port
  logic [3:0]       enq_valid_q;
  logic [3:0][9:0]  enq_flow_q;
  logic [3:0][17:0] enq_tag_q;
  logic [3:0]       sent;
  logic [3:0][2:0]  senders;
  logic [3:0]       admit_sends;
  logic [3:0]       sweep_sends;
  logic [3:0]       close_sends;

  assign admit_sends = port_select(admit_enq_valid, admit_enq_port);
  assign sweep_sends = port_select(sweep_send, sweep_port);
  assign close_sends = port_select(close_enq_valid, close_enq_port);
  assign sent = admit_sends | sweep_sends | close_sends;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      senders[p] = {close_sends[p], sweep_sends[p], admit_sends[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      enq_valid_q <= '0;
      credits_q <= {4{4'd8}};
    end else begin
      enq_valid_q <= sent;
      for (int p = 0; p < 4; p++) begin
        credits_q[p] <= credits_q[p] - 4'(sent[p]) + 4'(enq_credit_q[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (admit_sends[p]) begin
        enq_flow_q[p] <= admit_enq_flow;
        enq_tag_q[p] <= admit_enq_tag;
      end else if (sweep_sends[p]) begin
        enq_flow_q[p] <= sweep_flow;
        enq_tag_q[p] <= sweep_tag;
      end else begin
        enq_flow_q[p] <= close_enq_flow;
        enq_tag_q[p] <= close_enq_tag;
      end
    end
  end

  assign enq_valid = enq_valid_q;
  assign enq_flow = enq_flow_q;
  assign enq_tag = enq_tag_q;

  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      for (int p = 0; p < 4; p++) begin
        assert (at_most_one(32'(senders[p])));
        assert (!sent[p] || credits_q[p] != 4'd0);
      end
    end
  end

  // class depth corrections
  logic [3:0] dec_head;
  logic       dec_empty;
  logic       cls_dec_valid_q;
  logic [3:0] cls_dec_class_q;
  logic       cls_inc_valid_q;
  logic [3:0] cls_inc_class_q;

  tm_flow_sched_fifo #(
    .WIDTH (4),
    .DEPTH (8)
  ) u_decrements (
    .clk              (clk),
    .restart          (restart),
    .push             (decide_valid),
    .push_data        (decide_class),
    .push_second      (admit_dec_valid),
    .push_second_data (admit_dec_class),
    .pop              (!dec_empty),
    .head             (dec_head),
    .empty            (dec_empty),
    .count            (dec_count)
  );

  // look-ups issue only while the queue holds at most two, so it never
  // overflows, and the count is taken one cycle ahead
  logic [4:0] dec_next;

  assign dec_next = 5'(dec_count) + 5'(decide_valid) + 5'(admit_dec_valid) - 5'(!dec_empty);

  always_ff @(posedge clk) begin
    if (restart) begin
      cls_dec_valid_q <= 1'b0;
      cls_inc_valid_q <= 1'b0;
      dec_held_q <= 1'b0;
    end else begin
      cls_dec_valid_q <= !dec_empty;
      cls_inc_valid_q <= admit_inc_valid;
      dec_held_q <= dec_next > 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    cls_dec_class_q <= dec_head;
    cls_inc_class_q <= admit_inc_class;
  end

  assign cls_dec_valid = cls_dec_valid_q;
  assign cls_dec_class = cls_dec_class_q;
  assign cls_inc_valid = cls_inc_valid_q;
  assign cls_inc_class = cls_inc_class_q;

  // counters, kept over flush
  // strays and mismatches are counted one cycle late
  logic [16:0] stray_sum;
  logic [16:0] mismatch_sum;
  logic [2:0]  stray_seen_q;
  logic        mismatch_seen_q;

  assign stray_sum = {1'b0, stray_q} + 17'(stray_seen_q);
  assign mismatch_sum = {1'b0, mismatch_q} + 17'(mismatch_seen_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q <= '0;
      mismatch_q <= '0;
      stray_seen_q <= '0;
      mismatch_seen_q <= 1'b0;
    end else begin
      stray_seen_q <= stray_count;
      mismatch_seen_q <= admit_mismatch;
      stray_q <= stray_sum[16] ? 16'hFFFF : stray_sum[15:0];
      mismatch_q <= mismatch_sum[16] ? 16'hFFFF : mismatch_sum[15:0];
    end
  end

  // admits pause after eight cycles in a row in which they held back a
  // look-up or a close
  logic [3:0] interference_q;
  logic       room_q;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      interference_q <= '0;
      room_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      if (lookup_blocked || close_blocked) begin
        interference_q <= (interference_q == 4'd15) ? 4'd15 : interference_q + 4'd1;
      end else begin
        interference_q <= '0;
      end
      room_q <= !clearing_q && interference_q < 4'd8;
      idle_q <= !clearing_q && !admit_busy && !lookup_busy && !return_busy && !sweep_busy
             && !(|entry_valid) && !(|return_valid_q) && dec_empty && !regs_busy;
    end
  end

  assign adm_room = room_q;
  assign idle = idle_q;

  // no admit arrives while the macros are cleared
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      assert (!(clearing_q && adm_valid));
    end
  end

endmodule
