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
  // from a later decision or close. While a write is deferred, the macro's
  // deficit lags the known one by the part still unwritten.
  typedef struct packed {
    logic        valid;
    logic        queued;
    logic [3:0]  class_id;
    logic [1:0]  port;
    logic [11:0] deficit;
    logic [7:0]  unwritten;
    logic [7:0]  weight;
    logic        deferred;
  } known_t;

  // a decision that changed a word
  typedef struct packed {
    logic [9:0] flow;
    known_t     state;
  } event_t;

  // a close changes only the state and leaves the deficit written since its
  // read
  typedef struct packed {
    logic        valid;
    logic [9:0]  flow;
    logic        queued;
    logic [11:0] deficit;
  } patch_t;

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

  // a[16:0] < b[16:0], reduced over a tree of five levels rather than the
  // ripple that a subtraction maps to, because the compare follows the macro
  // output in L2
  function automatic logic borrow_out(input logic [16:0] a, input logic [16:0] b);
    logic [31:0] less;
    logic [31:0] equal;

    less = '0;
    equal = '1;
    for (int i = 0; i < 17; i++) begin
      less[i] = !a[i] && b[i];
      equal[i] = a[i] ~^ b[i];
    end

    // each pass merges neighbouring pairs in place
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2 * i + 1] || (equal[2 * i + 1] && less[2 * i]);
        equal[i] = equal[2 * i + 1] && equal[2 * i];
      end
    end
    return less[0];
  endfunction

  // a is earlier than b when (a - b) mod 2^18 >= 2^17, that is when bit 17 of
  // the difference is set
  function automatic logic earlier(input logic [17:0] a, input logic [17:0] b);
    return a[17] ^ b[17] ^ borrow_out(a[16:0], b[16:0]);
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

  // deficit field sum, saturating at 4,095 units
  function automatic logic [11:0] deficit_sum(input logic [13:0] value);
    return (value[13:12] != 2'd0) ? 12'hFFF : value[11:0];
  endfunction

  // the whole product in one cycle, (charge * factor) >> 4, which equals
  // scaled(halves(charge, factor))
  function automatic logic [22:0] product(input logic [16:0] charged, input logic [8:0] factor);
    logic [25:0] full;
    full = 26'(charged) * 26'(factor);
    return 23'(full >> 4);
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
  parameter int RING_ENTRIES = 9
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
  input  logic        adm_ahead_valid,
  input  logic [9:0]  adm_ahead_flow,
  input  logic        adm_next_valid,
  input  logic [9:0]  adm_next_flow,
  input  logic        adm_next_dropped,
  output logic        adm_room,
  output logic [4:0]  cls_dec_valid,
  output logic [19:0] cls_dec_class,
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

  localparam int ENTRIES = RING_ENTRIES;
  localparam int RING = 4 * ENTRIES;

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

  // enqueue credit inputs
  logic [3:0] enq_credit_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      enq_credit_q <= '0;
    end else begin
      enq_credit_q <= enq_credit;
    end
  end

  // enqueue credits, eight slots a queue
  // the closes and the sweeper leave the last credit to the admit lane,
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

  // read words at the macro outputs, each behind its own test bypass
  logic [7:0][63:0] bank_rdata;

  function automatic word_t read_word(input logic [7:0][63:0] words, input logic [2:0] bank);
    return word_t'(words[bank]);
  endfunction

  // ports
  logic [3:0][17:0]            vtime;
  logic [3:0]                  lookup_request;
  // a port's look-up holds for its flow's own admit, which the valve leaves
  // out
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]                  lookup_held;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]                  return_held;
  logic [3:0][2:0]             lookup_bank;
  logic [3:0][6:0]             lookup_address;
  logic [3:0]                  lookup_grant;
  logic [3:0][2:0]             lookup_data_bank;
  logic [3:0][3:0]             dec_class;
  logic [3:0]                  port_stray;
  logic [3:0]                  return_request;
  logic [3:0]                  idle_request;
  logic [3:0][9:0]             return_flow;
  logic [3:0][2:0]             return_bank;
  logic [3:0]                  return_grant;
  logic [3:0]                  idle_close;
  logic [3:0][2:0]             in_lane;
  logic [3:0]                  return_ask;
  logic [3:0][3:0][15:0]       lengths;
  logic [3:0][9:0]             oldest_flow;
  logic [3:0][9:0]             second_flow;
  logic [3:0][2:0]             oldest_bank;
  logic [3:0][1:0]             oldest_crossings;
  logic [3:0]                  close_valid;
  logic [3:0]                  close_failed;
  logic                        close_handed;
  logic [3:0]                  close_handed_class;
  logic [1:0]                  close_handed_port;
  logic [3:0]                  port_busy;
  logic [RING-1:0]             ring_valid;
  logic [RING-1:0][9:0]        ring_flow;
  logic [RING-1:0]             ring_recorded;

  // admit lane
  logic            admit_pending_valid;
  logic [9:0]      admit_pending_flow;
  logic            admit_pending_write;
  logic [9:0]      admit_next_flow;
  logic [3:0]      port_next_in_flight;
  logic [3:0]      port_next_recorded;
  logic            admit_arriving_read;
  logic [RING-1:0] admit_hit;
  logic            admit_packet;
  logic            admit_added_valid;
  logic [11:0]     admit_added_deficit;
  logic            admit_record;
  patch_t [3:0]    closes;
  logic [2:0]      admit_data_bank;
  word_t           admit_data_word;
  logic            admit_read_valid;
  logic            admit_read_possible;
  logic [9:0]      admit_read_flow;
  logic            admit_last_valid;
  logic [9:0]      admit_last_flow;
  logic            admit_write_valid;
  logic [9:0]      admit_write_flow;
  word_t           admit_write_word;
  logic            admit_write_deficit;
  logic            admit_write_head;
  logic            admit_write_rest;
  logic            admit_write_merge;
  logic            admit_merge_adds;
  logic            admit_merged;
  logic            admit_enq_valid;
  logic [1:0]      admit_enq_port;
  logic            admit_owed;
  logic            admit_mismatch;
  logic            admit_dec_valid;
  logic [3:0]      admit_dec_class;
  logic            admit_inc_valid;
  logic [3:0]      admit_inc_class;
  logic            admit_busy;

  assign admit_data_word = read_word(bank_rdata, admit_data_bank);

  tm_flow_sched_admit #(
    .RING (RING)
  ) u_admit (
    .clk           (clk),
    .restart       (restart),
    .adm_valid     (adm_valid),
    .adm_kind      (adm_kind),
    .adm_flow      (adm_flow),
    .adm_length    (adm_length),
    .adm_class     (adm_class),
    .adm_port      (adm_port),
    .adm_weight    (adm_weight),
    .adm_deficit   (adm_deficit),
    .ring_valid    (ring_valid),
    .ring_flow     (ring_flow),
    .ring_recorded (ring_recorded),
    .hit           (admit_hit),
    .hit_packet    (admit_packet),
    .hit_record    (admit_record),
    .pending_valid (admit_pending_valid),
    .pending_flow  (admit_pending_flow),
    .pending_write (admit_pending_write),
    .next_flow     (admit_next_flow),
    .next_in_flight (|port_next_in_flight),
    .next_recorded (|port_next_recorded),
    .arriving_valid (adm_next_valid),
    .arriving_flow (adm_next_flow),
    .arriving_read (admit_arriving_read),
    .added_valid   (admit_added_valid),
    .added_deficit (admit_added_deficit),
    .closes        (closes),
    .handed_valid  (close_handed),
    .handed_class  (close_handed_class),
    .handed_port   (close_handed_port),
    .data_bank     (admit_data_bank),
    .data_word     (admit_data_word),
    .vtime         (vtime),
    .credit_ready  (credit_ready),
    .read_valid    (admit_read_valid),
    .read_possible (admit_read_possible),
    .read_flow     (admit_read_flow),
    .last_valid    (admit_last_valid),
    .last_flow     (admit_last_flow),
    .write_valid   (admit_write_valid),
    .write_flow    (admit_write_flow),
    .write_word    (admit_write_word),
    .write_deficit (admit_write_deficit),
    .write_head    (admit_write_head),
    .write_rest    (admit_write_rest),
    .write_merge   (admit_write_merge),
    .merge_adds    (admit_merge_adds),
    .enq_valid     (admit_enq_valid),
    .enq_port      (admit_enq_port),
    .owed          (admit_owed),
    .mismatch      (admit_mismatch),
    .dec_valid     (admit_dec_valid),
    .dec_class     (admit_dec_class),
    .inc_valid     (admit_inc_valid),
    .inc_class     (admit_inc_class),
    .busy          (admit_busy)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [ENTRIES-1:0]      entry_valid;
    logic [ENTRIES-1:0][9:0] entry_flow;
    logic [ENTRIES-1:0]      entry_recorded;
    word_t                   lookup_word;

    assign lookup_word = read_word(bank_rdata, lookup_data_bank[p]);

    tm_flow_sched_port #(
      .ENTRIES (ENTRIES)
    ) u_port (
      .clk                 (clk),
      .restart             (restart),
      .clearing            (clearing_q),
      .lku_valid           (lku_valid[p]),
      .lku_flow            (lku_flow[10 * p +: 10]),
      .lku_credit          (lku_credit[p]),
      .lkr_valid           (lkr_valid[p]),
      .lkr_flow            (lkr_flow[10 * p +: 10]),
      .lkr_length          (lkr_length[16 * p +: 16]),
      .dec_class           (dec_class[p]),
      .admit_valid         (admit_pending_valid),
      .admit_flow          (admit_pending_flow),
      .admit_pending_write (admit_pending_write),
      .admit_hit           (admit_hit[ENTRIES * p +: ENTRIES]),
      .admit_packet        (admit_packet),
      .admit_record        (admit_record),
      .admit_next_flow     (admit_next_flow),
      .next_in_flight      (port_next_in_flight[p]),
      .next_recorded       (port_next_recorded[p]),
      .lookup_request      (lookup_request[p]),
      .lookup_bank         (lookup_bank[p]),
      .lookup_address      (lookup_address[p]),
      .lookup_grant        (lookup_grant[p]),
      .lookup_held         (lookup_held[p]),
      .lookup_data_bank    (lookup_data_bank[p]),
      .lookup_data_word    (lookup_word),
      .vtime               (vtime[p]),
      .ret_valid           (ret_valid[p]),
      .ret_flow            (ret_flow[10 * p +: 10]),
      .ret_length          (ret_length[16 * p +: 16]),
      .ret_credit          (ret_credit[p]),
      .stray               (port_stray[p]),
      .return_request      (return_request[p]),
      .return_held         (return_held[p]),
      .idle_request        (idle_request[p]),
      .return_flow         (return_flow[p]),
      .return_bank         (return_bank[p]),
      .return_grant        (return_grant[p]),
      .idle_close          (idle_close[p]),
      .in_lane             (in_lane[p]),
      .lengths             (lengths[p]),
      .oldest_flow         (oldest_flow[p]),
      .oldest_bank         (oldest_bank[p]),
      .oldest_crossings    (oldest_crossings[p]),
      .close_valid         (close_valid[p]),
      .close_failed        (close_failed[p]),
      .entry_valid         (entry_valid),
      .entry_flow          (entry_flow),
      .entry_recorded      (entry_recorded),
      .busy                (port_busy[p])
    );

    assign ring_valid[ENTRIES * p +: ENTRIES] = entry_valid;
    assign ring_flow[ENTRIES * p +: ENTRIES] = entry_flow;
    assign ring_recorded[ENTRIES * p +: ENTRIES] = entry_recorded;
    assign second_flow[p] = entry_flow[1];
  end

  // read arbitration
  // the admit's possible read goes first, then the returns of the first three
  // ports in a rotating order that have one, then the look-ups in the same
  // order, then the sweeper and the window
  logic [1:0] rotation_q;
  logic [7:0] admit_banks;
  logic [7:0] return_banks;
  logic [7:0] lookup_banks;
  logic [3:0] return_lost;
  logic [3:0] lookup_lost;

  always_ff @(posedge clk) begin
    if (restart) begin
      rotation_q <= '0;
    end else begin
      rotation_q <= rotation_q + 2'd1;
    end
  end

  assign admit_banks = bank_select(admit_read_possible, admit_read_flow);

  // closes failed by the admit lane since the port's last close
  logic [3:0] missed_q;
  logic [3:0] idle_blocked;
  logic [3:0] failed_by_admit;
  logic       throttle_q;

  assign failed_by_admit = close_failed & credit_spare;

  always_ff @(posedge clk) begin
    if (restart) begin
      missed_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (close_valid[p] || idle_close[p]) begin
          missed_q[p] <= 1'b0;
        end else if (failed_by_admit[p]) begin
          missed_q[p] <= 1'b1;
        end
      end
    end
  end

  // a return is read only while its port has an enqueue credit for it and
  // for every return of the port already in the pipeline, beside the one
  // kept for the admit lane, so that a close seldom fails for want of one
  // While the valve lets admits through once in four cycles, a return is not
  // read beside an admit in A3, since the next admit would reach A3 together
  // with the close.
  // A return is also not read while an arrival of its flow four cycles
  // ahead may read the word in the cycle of the close. The admit of the flow
  // in A0, if any, leaves that read out. A dropped arrival of the flow three
  // cycles ahead lets the return read, because the arrival behind it is
  // most often dropped too, and if it is not, the close hands it the word.
  // A return leaves the read to its port's look-up of the same bank when the
  // next cycle's admit names that bank, because the admit's write in A3
  // would fail the close. It keeps the read when the last cycle's admit
  // named the bank too, since with admits in every second cycle no other
  // read is free and the look-ups would fill the ring.
  logic [3:0] ahead_held;
  logic [3:0] next_held;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ahead_held[p] = adm_ahead_valid && adm_ahead_flow == return_flow[p]
                   && !(adm_valid && adm_flow == return_flow[p])
                   && !(adm_next_dropped && adm_next_flow == return_flow[p]);
      next_held[p] = adm_next_valid && bank_of(adm_next_flow) == return_bank[p]
                  && !(admit_last_valid && bank_of(admit_last_flow) == return_bank[p])
                  && lookup_request[p] && lookup_bank[p] == return_bank[p];
      return_ask[p] = return_request[p] && !(throttle_q && admit_pending_valid) && !ahead_held[p]
                   && !next_held[p]
                   && {1'b0, credits_q[p]} >= 5'd2 + 5'(in_lane[p]);
    end
  end

  // Among the requests for one bank the first in the rotating order wins,
  // since the admit's read, and for the look-ups the returns, block a bank
  // for all of them alike. Each grant is therefore formed from the requests
  // and the bank compares directly, without a chain through the ports.
  logic [3:0]      return_asked;
  // flat, since some simulators take no variable select of a packed array's
  // element
  logic [15:0]     earlier_port;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        earlier_port[4 * p + q] = 2'(q) - rotation_q < 2'(p) - rotation_q;
      end
    end
  end

  // the last port in the order asks only when one of the others does not
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      return_asked[p] = return_ask[p]
                     && !(2'(p) - rotation_q == 2'd3 && (return_ask | (4'b0001 << p)) == 4'b1111);
    end
  end

  always_comb begin
    return_banks = '0;
    lookup_banks = '0;
    for (int p = 0; p < 4; p++) begin
      logic taken;
      taken = admit_banks[return_bank[p]];
      for (int q = 0; q < 4; q++) begin
        taken = taken || (earlier_port[4 * p + q] && return_asked[q] && return_bank[q] == return_bank[p]);
      end
      return_grant[p] = return_asked[p] && !taken;
      return_lost[p] = return_asked[p] && admit_banks[return_bank[p]];
      if (return_grant[p]) begin
        return_banks[return_bank[p]] = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      logic taken;
      taken = admit_banks[lookup_bank[p]];
      for (int q = 0; q < 4; q++) begin
        taken = taken || (return_grant[q] && return_bank[q] == lookup_bank[p])
                      || (earlier_port[4 * p + q] && lookup_request[q] && lookup_bank[q] == lookup_bank[p]);
      end
      lookup_grant[p] = lookup_request[p] && !taken;
      lookup_lost[p] = lookup_request[p] && admit_banks[lookup_bank[p]];
      if (lookup_grant[p]) begin
        lookup_banks[lookup_bank[p]] = 1'b1;
      end
    end
  end

  // return pipeline
  logic [3:0][17:0] close_tag;
  logic [3:0][15:0] close_head;
  logic [3:0]      close_head_write;
  logic [3:0][11:0] close_deficit;
  logic [7:0]      close_banks;
  logic [3:0]      close_pending;
  logic            return_busy;

  tm_flow_sched_return u_return (
    .clk                 (clk),
    .restart             (restart),
    .grant               (return_grant),
    .grant_bank          (return_bank),
    .lengths             (lengths),
    .oldest_flow         (oldest_flow),
    .second_flow         (second_flow),
    .oldest_crossings    (oldest_crossings),
    .vtime               (vtime),
    .bank_rdata          (bank_rdata),
    .added_valid         (admit_added_valid),
    .added_flow          (admit_pending_flow),
    .added_deficit       (admit_added_deficit),
    .admit_write_valid   (admit_write_valid),
    .admit_write_flow    (admit_write_flow),
    .admit_write_merge   (admit_write_merge),
    .admit_merge_adds    (admit_merge_adds),
    .admit_next_flow     (admit_next_flow),
    .admit_arriving_read (admit_arriving_read),
    .admit_arriving_flow (adm_next_flow),
    .admit_enq_valid     (admit_enq_valid),
    .admit_enq_port      (admit_enq_port),
    .credit_spare        (credit_spare),
    .merged              (admit_merged),
    .handed_valid        (close_handed),
    .handed_class        (close_handed_class),
    .handed_port         (close_handed_port),
    .close_valid         (close_valid),
    .close_failed        (close_failed),
    .close_tag           (close_tag),
    .close_head          (close_head),
    .close_head_write    (close_head_write),
    .close_deficit       (close_deficit),
    .close_banks         (close_banks),
    .pending_valid       (close_pending),
    .busy                (return_busy)
  );

  // owed enqueues
  // the sweeper reads after every other reader, and sends through the port
  // writer after the closes of its port and bank
  logic [7:0]       sweep_read_banks;
  logic [3:0]       write_pending;
  logic [3:0][9:0]  write_pending_flow;
  logic             sweep_read_valid;
  logic [9:0]       sweep_read_flow;
  logic [2:0]       sweep_data_bank;
  word_t            sweep_data_word;
  logic             sweep_pending;
  logic             sweep_send;
  logic [9:0]       sweep_flow;
  logic [1:0]       sweep_port;
  logic [17:0]      sweep_tag;
  logic [10:0]      owed_count;
  logic             sweep_busy;

  assign sweep_read_banks = admit_banks | return_banks | lookup_banks;
  assign sweep_data_word = read_word(bank_rdata, sweep_data_bank);

  // the writes that a port may present in this cycle, a close in R4 or an
  // idle close, both of the port's oldest entry
  // every port that asks for an idle close counts, because the one that is
  // taken is chosen late in the rotating order
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_pending[p] = close_pending[p] || idle_request[p];
      write_pending_flow[p] = oldest_flow[p];
    end
  end

  tm_flow_sched_sweep u_sweep (
    .clk                 (clk),
    .restart             (restart),
    .owed_add            (admit_owed),
    .owed_flow           (admit_write_flow),
    .read_banks          (sweep_read_banks),
    .admit_pending_valid (admit_pending_valid),
    .admit_pending_flow  (admit_pending_flow),
    .close_pending_valid (write_pending),
    .close_pending_flow  (write_pending_flow),
    .admit_valid         (adm_valid),
    .admit_flow          (adm_flow),
    .admit_write_valid   (admit_write_valid),
    .admit_write_flow    (admit_write_flow),
    .admit_enq_valid     (admit_enq_valid),
    .admit_enq_port      (admit_enq_port),
    .credit_spare        (credit_spare),
    .close_ports         (close_valid),
    .close_banks         (close_banks),
    .vtime               (vtime),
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

  logic [7:0] sweep_reads;
  logic [7:0] sweep_writes;
  logic [3:0] sweep_sends;

  assign sweep_reads = bank_select(sweep_read_valid, sweep_read_flow);
  assign sweep_writes = bank_select(sweep_send, sweep_flow);
  assign sweep_sends = port_select(sweep_send, sweep_port);

  // idle closes, one a cycle, after the admit lane, the closes in R4 and the
  // sweeper
  logic [7:0] admit_write_banks;
  logic [3:0] admit_enq_ports;

  assign admit_write_banks = bank_select(admit_write_valid, admit_write_flow);
  assign admit_enq_ports = port_select(admit_enq_valid, admit_enq_port);

  // the first port in the rotating order that can close takes the cycle, as
  // the read grants are formed
  logic [3:0] idle_held;
  logic [3:0] idle_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      idle_held[p] = admit_write_banks[return_bank[p]]
                  || (admit_read_possible && admit_read_flow == return_flow[p]);
      idle_ready[p] = idle_request[p] && !idle_held[p] && !sweep_sends[p]
                   && !sweep_writes[return_bank[p]] && !close_banks[return_bank[p]];
    end
    for (int p = 0; p < 4; p++) begin
      logic taken;
      taken = 1'b0;
      for (int q = 0; q < 4; q++) begin
        taken = taken || (earlier_port[4 * p + q] && idle_ready[q]);
      end
      idle_close[p] = idle_ready[p] && !taken;
      idle_blocked[p] = idle_request[p] && idle_held[p] && !taken;
    end
  end

  // closes as the admit lane's views see them
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      patch_t change;
      change.valid = close_valid[p] || idle_close[p];
      change.flow = oldest_flow[p];
      change.queued = close_valid[p];
      change.deficit = close_deficit[p];
      closes[p] = change;
    end
  end

  // registers and the word window, which reads last
  logic [15:0] stray_q;
  logic [15:0] mismatch_q;
  logic        window_valid;
  logic [9:0]  window_flow;
  logic        window_grant;
  logic        window_written;
  logic [63:0] window_word;
  logic        regs_busy;

  always_comb begin
    window_written = admit_pending_valid && admit_pending_flow == window_flow;
    for (int p = 0; p < 4; p++) begin
      window_written = window_written || (write_pending[p] && write_pending_flow[p] == window_flow);
    end
    window_written = window_written || (sweep_pending && sweep_flow == window_flow);
  end

  assign window_grant = window_valid && !clearing_q
                     && !sweep_read_banks[bank_of(window_flow)]
                     && !sweep_reads[bank_of(window_flow)]
                     && !window_written;
  assign window_word = read_word(bank_rdata, bank_of(window_flow));

  tm_flow_sched_regs #(
    .ENTRIES (RING)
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
    .vtime        (vtime),
    .stray        (stray_q),
    .mismatch     (mismatch_q),
    .owed_count   (owed_count),
    .entry_valid  (ring_valid),
    .entry_flow   (ring_flow),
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
  logic [7:0]       bank_ren;
  logic [7:0][6:0]  bank_raddr;
  logic [7:0][10:0] readers;
  logic [7:0]       admit_reads;
  logic [7:0]       window_reads;
  logic [10:0]      bank_readers;

  assign admit_reads = bank_select(admit_read_valid, admit_read_flow);
  assign window_reads = bank_select(window_grant, window_flow);

  always_comb begin
    bank_readers = '0;
    for (int k = 0; k < 8; k++) begin
      logic [6:0] address;
      bank_readers[0] = admit_reads[k];
      bank_readers[9] = sweep_reads[k];
      bank_readers[10] = window_reads[k];
      address = ({7{admit_reads[k]}} & address_of(admit_read_flow))
              | ({7{sweep_reads[k]}} & address_of(sweep_read_flow))
              | ({7{window_reads[k]}} & address_of(window_flow));
      for (int p = 0; p < 4; p++) begin
        bank_readers[1 + p] = return_grant[p] && return_bank[p] == 3'(k);
        bank_readers[5 + p] = lookup_grant[p] && lookup_bank[p] == 3'(k);
        address = address | ({7{bank_readers[1 + p]}} & address_of(return_flow[p]))
                          | ({7{bank_readers[5 + p]}} & lookup_address[p]);
      end
      readers[k] = bank_readers;
      bank_ren[k] = |bank_readers && !clearing_q && !restart;
      bank_raddr[k] = address;
    end
  end

  // writer registers of the admit lane and of the four ports
  // a port writer takes its address and tag from the port's enqueue output
  // registers, which the close or the owed enqueue loads in the same cycle
  logic [6:0]      admit_waddr_q;
  word_t           admit_wdata_q;
  logic            admit_deficit_q;
  logic            admit_head_q;
  logic            admit_rest_q;
  logic [3:0][15:0] port_head_q;
  logic [3:0][11:0] port_deficit_q;
  logic [3:0]      port_queued_q;
  logic [3:0]      port_head_mask_q;
  logic [3:0]      port_state_q;
  logic [3:0]      port_tag_q;
  logic [3:0]      port_owed_q;
  logic [3:0][9:0] enq_flow_q;
  logic [3:0][17:0] enq_tag_q;

  always_ff @(posedge clk) begin
    admit_waddr_q <= address_of(admit_write_flow);
    admit_wdata_q <= admit_write_word;
    admit_deficit_q <= admit_write_deficit;
    admit_head_q <= admit_write_head;
    admit_rest_q <= admit_write_rest;
    for (int p = 0; p < 4; p++) begin
      if (sweep_sends[p]) begin
        port_head_q[p] <= '0;
        port_deficit_q[p] <= '0;
        port_queued_q[p] <= 1'b0;
        port_head_mask_q[p] <= 1'b0;
        port_state_q[p] <= 1'b0;
        port_tag_q[p] <= 1'b1;
        port_owed_q[p] <= 1'b1;
      end else begin
        port_head_q[p] <= close_valid[p] ? close_head[p] : 16'd0;
        port_deficit_q[p] <= close_deficit[p];
        port_queued_q[p] <= close_valid[p];
        port_head_mask_q[p] <= !close_valid[p] || close_head_write[p];
        port_state_q[p] <= 1'b1;
        port_tag_q[p] <= close_valid[p];
        port_owed_q[p] <= 1'b0;
      end
    end
  end

  logic [4:0][6:0]  lane_waddr;
  logic [4:0][63:0] lane_wdata;
  logic [4:0][63:0] lane_wmask;
  logic [7:0][4:0]  writers;

  always_comb begin
    lane_waddr[0] = admit_waddr_q;
    lane_wdata[0] = admit_wdata_q;
    lane_wmask[0] = field_mask(1'b1, admit_deficit_q || admit_rest_q, admit_rest_q, admit_rest_q,
                               admit_head_q || admit_rest_q, admit_rest_q, admit_rest_q);
    for (int p = 0; p < 4; p++) begin
      word_t word;
      word = '0;
      word.state = {1'b0, port_queued_q[p]};
      word.head = port_head_q[p];
      word.deficit = port_deficit_q[p];
      word.tag = enq_tag_q[p];
      lane_waddr[1 + p] = address_of(enq_flow_q[p]);
      lane_wdata[1 + p] = word;
      // every close writes the state and the deficit left since its read
      lane_wmask[1 + p] = field_mask(1'b0, port_state_q[p], port_state_q[p], 1'b0, port_head_mask_q[p],
                                     port_tag_q[p], port_owed_q[p]);
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] bank_writers;
      bank_writers[0] = admit_write_banks[k] && !admit_merged;
      for (int p = 0; p < 4; p++) begin
        bank_writers[1 + p] = ((close_valid[p] || idle_close[p]) && oldest_bank[p] == 3'(k))
                           || (sweep_sends[p] && sweep_writes[k]);
      end
      writers[k] = bank_writers;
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
      for (int k = 0; k < 8; k++) begin
        assert (at_most_one(32'(readers[k])));
        assert (at_most_one(32'(writers[k])));
      end
    end
  end

  // the grants and idle closes against their choice in the rotating order,
  // slot by slot
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      int         asking;
      logic [7:0] granted_returns;
      logic [7:0] granted_lookups;
      logic [3:0] return_expected;
      logic [3:0] lookup_expected;
      logic       idle_taken;
      logic [3:0] close_expected;
      logic [3:0] blocked_expected;
      asking = 0;
      granted_returns = '0;
      granted_lookups = '0;
      return_expected = '0;
      lookup_expected = '0;
      idle_taken = 1'b0;
      close_expected = '0;
      blocked_expected = '0;
      for (int k = 0; k < 4; k++) begin
        logic [1:0] p;
        p = rotation_q + 2'(k);
        if (return_ask[p] && asking < 3) begin
          asking = asking + 1;
          if (!admit_banks[return_bank[p]] && !granted_returns[return_bank[p]]) begin
            return_expected[p] = 1'b1;
            granted_returns[return_bank[p]] = 1'b1;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic [1:0] p;
        p = rotation_q + 2'(k);
        if (lookup_request[p] && !admit_banks[lookup_bank[p]] && !granted_returns[lookup_bank[p]]
            && !granted_lookups[lookup_bank[p]]) begin
          lookup_expected[p] = 1'b1;
          granted_lookups[lookup_bank[p]] = 1'b1;
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic [1:0] p;
        logic [2:0] bank;
        p = rotation_q + 2'(k);
        bank = return_bank[p];
        if (idle_request[p] && !idle_taken) begin
          if (admit_write_banks[bank]
              || (admit_read_possible && admit_read_flow == return_flow[p])) begin
            blocked_expected[p] = 1'b1;
          end else if (!sweep_sends[p] && !sweep_writes[bank] && !close_banks[bank]) begin
            close_expected[p] = 1'b1;
            idle_taken = 1'b1;
          end
        end
      end
      assert (return_grant == return_expected);
      assert (lookup_grant == lookup_expected);
      assert (idle_close == close_expected);
      assert (idle_blocked == blocked_expected);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    tm_sram_lane #(
      .WORDS   (128),
      .WRITERS (5)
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
      .bypass_word   (admit_wdata_q),
      .rdata         (bank_rdata[k]),
      .bist_cmd      (bist_cmd),
      .bist_check    (bist_check_q[1]),
      .bist_expected ({32{bist_expect_q[1]}}),
      .bist_fail     (bist_fail[k])
    );
  end

  // enqueue output registers
  // the admit lane, the sweeper and the closes never send on one port in the
  // same cycle, and an idle close loads the port's registers only beside an
  // admit's enqueue, which leaves them alone
  logic [3:0]      enq_valid_q;
  logic [3:0]      sent;
  logic [3:0][2:0] senders;
  logic [3:0][2:0] writers_of_port;
  logic [3:0]      admit_sends;

  assign admit_sends = admit_enq_ports;
  assign sent = admit_sends | sweep_sends | close_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      senders[p] = {close_valid[p], sweep_sends[p], admit_sends[p]};
      writers_of_port[p] = {idle_close[p], close_valid[p], sweep_sends[p]};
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
      if (sweep_sends[p]) begin
        enq_flow_q[p] <= sweep_flow;
        enq_tag_q[p] <= sweep_tag;
      end else if (close_valid[p] || idle_close[p]) begin
        enq_flow_q[p] <= oldest_flow[p];
        enq_tag_q[p] <= close_tag[p];
      end
    end
  end

  // an admit's enqueue leaves from the admit lane's write registers, whose
  // address, tag and port are those of the new flow's word
  logic [2:0] admit_low_q;
  logic [3:0] admit_sent;

  always_ff @(posedge clk) begin
    admit_low_q <= admit_write_flow[2:0];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      admit_sent[p] = admit_rest_q && !admit_wdata_q.owed && admit_wdata_q.port == 2'(p);
    end
  end

  assign enq_valid = enq_valid_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      enq_flow[10 * p +: 10] = admit_sent[p] ? {admit_waddr_q, admit_low_q} : enq_flow_q[p];
      enq_tag[18 * p +: 18] = admit_sent[p] ? admit_wdata_q.tag : enq_tag_q[p];
    end
  end

  // the admit's enqueues one cycle late, for the check below
  logic [3:0] admit_sent_q;

  always_ff @(posedge clk) begin
    admit_sent_q <= admit_sends;
  end

  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      for (int p = 0; p < 4; p++) begin
        assert (at_most_one(32'(senders[p])));
        assert (at_most_one(32'(writers_of_port[p])));
        assert (!sent[p] || credits_q[p] != 4'd0);
        assert (!enq_valid_q[p] || admit_sent[p] == admit_sent_q[p]);
      end
    end
  end

  // class depth corrections, one lane for each port and one for the admit lane
  logic       admit_dec_valid_q;
  logic [3:0] admit_dec_class_q;
  logic       cls_inc_valid_q;
  logic [3:0] cls_inc_class_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      admit_dec_valid_q <= 1'b0;
      cls_inc_valid_q <= 1'b0;
    end else begin
      admit_dec_valid_q <= admit_dec_valid;
      cls_inc_valid_q <= admit_inc_valid;
    end
  end

  always_ff @(posedge clk) begin
    admit_dec_class_q <= admit_dec_class;
    cls_inc_class_q <= admit_inc_class;
  end

  assign cls_dec_valid = {admit_dec_valid_q, lkr_valid};
  assign cls_dec_class = {admit_dec_class_q, dec_class[3], dec_class[2], dec_class[1], dec_class[0]};
  assign cls_inc_valid = cls_inc_valid_q;
  assign cls_inc_class = cls_inc_class_q;

  // counters, kept over flush
  // strays and mismatches are counted one cycle late
  logic [16:0] stray_sum;
  logic [16:0] mismatch_sum;
  logic [2:0]  stray_seen_q;
  logic        mismatch_seen_q;
  logic [2:0]  stray_count;

  assign stray_count = 3'(port_stray[0]) + 3'(port_stray[1]) + 3'(port_stray[2]) + 3'(port_stray[3]);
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

  // admit valve
  // A count follows one port and one of its banks. It rises by 3 in each
  // cycle in which an admit of another flow holds back that port's look-up,
  // return or idle close of the bank or fails its close there in R4, or in
  // which the port's return of the bank has waited for its own flow's
  // writes for more than three cycles in a row, and falls by 1 in any other
  // cycle, so it climbs while admits take more than a quarter of the port's
  // cycles on the bank. Admits of flows that spread over the banks meet the
  // port's requests of one bank only now and then, because those move from
  // bank to bank. From the time the count reaches 31 until it is back at 0,
  // admits are taken in one cycle of four, and a close of the port that
  // still fails for another flow's admit stops them until the port closes.
  logic [4:0] strain_q;
  logic       stop_q;
  logic       stop_next;
  logic [3:0] other_failed;
  logic [4:0] strain_next;
  logic [1:0] victim_q;
  logic [1:0] followed;
  logic [2:0] victim_bank_q;
  logic [2:0] followed_bank;
  logic       throttle_next;
  logic       room_q;
  logic       idle_q;
  logic [3:0] interfered;
  logic [3:0] interfered_there;
  logic [3:0] failed_there;
  logic [3:0][2:0] cause_bank;
  logic [1:0] first_victim;

  // A close that fails again for another flow's admit raises the count by 9
  // when the admit lane also wrote its bank or enqueued on its port in the
  // cycle before. Admits that hold a close back for long do so in every
  // cycle, while those of flows spread over the ports and banks meet a retry
  // only now and then.
  logic [3:0] conflict_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      conflict_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        conflict_q[p] <= admit_enq_ports[p] || admit_write_banks[oldest_bank[p]];
      end
    end
  end

  // waits of a return for its own flow's writes, counted from the fourth in
  // a row
  // Only arrivals that each write the word hold the return for longer, and
  // would otherwise hold it as long as they last. The waits for arrivals on
  // their way end after four cycles at most.
  logic [3:0]      own_wait;
  logic [3:0][1:0] own_run_q;

  assign own_wait = return_held;

  always_ff @(posedge clk) begin
    if (restart) begin
      own_run_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!own_wait[p]) begin
          own_run_q[p] <= '0;
        end else if (own_run_q[p] != 2'd3) begin
          own_run_q[p] <= own_run_q[p] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic own_close;
      logic lookup_counted;
      logic return_counted;
      own_close = admit_write_valid && admit_write_flow == oldest_flow[p];
      other_failed[p] = failed_by_admit[p] && !own_close;
      lookup_counted = lookup_lost[p] && address_of(admit_read_flow) != lookup_address[p];
      return_counted = (return_lost[p] && admit_read_flow != return_flow[p])
                    || (idle_blocked[p] && admit_write_banks[return_bank[p]] && admit_write_flow != return_flow[p])
                    || (own_wait[p] && own_run_q[p] == 2'd3);
      interfered[p] = lookup_counted || return_counted;
      interfered_there[p] = (lookup_counted && lookup_bank[p] == victim_bank_q)
                         || (return_counted && return_bank[p] == victim_bank_q);
      failed_there[p] = other_failed[p] && oldest_bank[p] == victim_bank_q;
      if (other_failed[p]) begin
        cause_bank[p] = oldest_bank[p];
      end else if (lookup_counted) begin
        cause_bank[p] = lookup_bank[p];
      end else begin
        cause_bank[p] = return_bank[p];
      end
    end
  end

  always_comb begin
    first_victim = '0;
    for (int p = 3; p >= 0; p--) begin
      if (interfered[p] || other_failed[p]) begin
        first_victim = 2'(p);
      end
    end
  end

  always_comb begin
    logic [5:0] raised;
    logic       hit;
    logic       failed;
    if (strain_q == '0) begin
      followed = first_victim;
      followed_bank = cause_bank[first_victim];
      failed = other_failed[first_victim];
      hit = interfered[first_victim] || failed;
    end else begin
      followed = victim_q;
      followed_bank = victim_bank_q;
      failed = failed_there[victim_q];
      hit = interfered_there[victim_q] || failed;
    end
    if (failed && missed_q[followed] && conflict_q[followed]) begin
      raised = {1'b0, strain_q} + 6'd9;
    end else if (hit) begin
      raised = {1'b0, strain_q} + 6'd3;
    end else begin
      raised = {1'b0, strain_q} - 6'(strain_q != '0);
    end
    strain_next = raised[5] ? 5'd31 : raised[4:0];
    throttle_next = (strain_next == 5'd31) || (throttle_q && strain_next != '0);
    if (close_valid[victim_q] || strain_next == '0) begin
      stop_next = 1'b0;
    end else begin
      stop_next = stop_q || (throttle_q && other_failed[victim_q]);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      strain_q <= '0;
      stop_q <= 1'b0;
      victim_q <= '0;
      victim_bank_q <= '0;
      throttle_q <= 1'b0;
      room_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      strain_q <= strain_next;
      stop_q <= stop_next;
      victim_q <= followed;
      victim_bank_q <= followed_bank;
      throttle_q <= throttle_next;
      room_q <= !clearing_q && !stop_next && (!throttle_next || rotation_q == 2'd3);
      idle_q <= !clearing_q && !admit_busy && !(|port_busy) && !return_busy && !sweep_busy
             && !regs_busy && !admit_dec_valid_q;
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

  // a return's read never meets the admit lane's write of its word, which
  // the port foresees from the admit's registers, and a close that lands
  // never meets a read of the word by the admit in A0
  always_ff @(posedge clk) begin
    if (checking_q && !restart) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(return_grant[p] && admit_write_valid && admit_write_flow == return_flow[p]));
        assert (!(close_valid[p] && admit_read_valid && admit_read_flow == oldest_flow[p]));
      end
    end
  end

endmodule
