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

  // decided admit, kept three cycles for younger operations on the flow
  typedef struct packed {
    logic        valid;
    logic [9:0]  flow;
    logic [1:0]  state;
    logic [3:0]  class_id;
    logic [1:0]  port;
    logic [11:0] deficit;
    logic [7:0]  weight;
    logic        deferred;
  } decision_t;

  // closed in-flight entry, kept three cycles for the admit lane
  typedef struct packed {
    logic        valid;
    logic [9:0]  flow;
    logic [1:0]  state;
    logic [3:0]  class_id;
    logic [1:0]  port;
    logic [11:0] deficit;
    logic [7:0]  weight;
  } close_t;

  // helpers read only some bits of their arguments
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [2:0] bank_of(input logic [9:0] flow);
    return flow[2:0] ^ flow[5:3] ^ flow[8:6] ^ {2'b00, flow[9]};
  endfunction

  function automatic logic [6:0] address_of(input logic [9:0] flow);
    return flow[9:3];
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

  function automatic halves_t halves(input logic [16:0] charged, input logic [7:0] weight);
    logic [8:0] factor;
    halves_t    result;
    factor = {1'b0, weight} + 9'd1;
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
  function automatic logic [63:0] byte_mask(input logic [7:0] bytes);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[8 * i +: 8] = {8{bytes[i]}};
    end
    return mask;
  endfunction

endpackage

module tm_flow_sched
  import tm_flow_sched_pkg::*;
#(
  parameter int INFLIGHT_ENTRIES = 16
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
  input  logic [71:0] lku_tag,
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
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic restart;

  assign restart = !rst_n || flush;

  // post-reset clear of the eight macros
  logic       clearing_q;
  logic [6:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      clearing_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 7'd1;
      if (clear_address_q == 7'd127) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clearing = clearing_q;

  // input registers of returns and enqueue credits
  logic [3:0]       return_valid_q;
  logic [3:0][9:0]  return_flow_q;
  logic [3:0][15:0] return_length_q;
  logic [3:0]       return_credit_q;
  logic [3:0]       enq_credit_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      return_valid_q <= '0;
      return_credit_q <= '0;
      enq_credit_q <= '0;
    end else begin
      return_valid_q <= ret_valid;
      return_credit_q <= return_valid_q;
      enq_credit_q <= enq_credit;
    end
  end

  always_ff @(posedge clk) begin
    return_flow_q <= ret_flow;
    return_length_q <= ret_length;
  end

  assign ret_credit = return_credit_q;

  // virtual times
  logic [3:0][17:0] vtime_q;

  // enqueue credits, eight slots a queue
  logic [3:0][3:0] credits_q;
  logic [3:0]      credit_ready;
  logic [3:0]      credit_spare;

  // the admit lane decides in A3 and sends in A4, so a send in A4 is
  // counted ahead; the other senders leave one credit for A4
  logic [3:0] admit_sending;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ready[p] = credits_q[p] > 4'(admit_sending[p]);
      credit_spare[p] = credits_q[p] >= 4'd2;
    end
  end

  // read data of the eight banks
  logic [7:0][63:0] bank_rdata;

  // in-flight table
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][9:0]   entry_flow;
  logic [ENTRIES-1:0][1:0]   entry_port;
  logic [ENTRIES-1:0][17:0]  entry_prev;
  logic [ENTRIES-1:0]        entry_stale;
  logic [ENTRIES-1:0][3:0]   entry_class;
  logic [ENTRIES-1:0]        entry_returned;
  logic [ENTRIES-1:0]        entry_busy;
  logic [ENTRIES-1:0]        entry_known;
  logic [ENTRIES-1:0][15:0]  entry_length;
  logic [ENTRIES-1:0][11:0]  entry_deficit;
  logic [ENTRIES-1:0][7:0]   entry_weight;
  logic [ENTRIES-1:0]        entry_fresh;
  logic [COUNT_BITS-1:0]     table_used;
  logic [2:0]                stray_count;

  // admit lane
  logic                 update_valid;
  logic                 update_pending;
  logic [9:0]           update_flow;
  logic [ENTRIES-1:0]   update_select;
  logic                 update_kind;
  logic [15:0]          update_length;
  logic [11:0]          update_deficit;
  logic [7:0]           update_weight;
  close_t [2:0]         closes;
  logic                 admit_read_valid;
  logic                 admit_read_possible;
  logic [9:0]           admit_read_flow;
  logic                 admit_write_valid;
  logic [9:0]           admit_write_flow;
  logic [63:0]          admit_write_data;
  logic [7:0]           admit_write_bytes;
  logic                 admit_enq_valid;
  logic [1:0]           admit_enq_port;
  logic [9:0]           admit_enq_flow;
  logic [17:0]          admit_enq_tag;
  logic                 admit_owed;
  logic                 admit_mismatch;
  logic                 admit_dec_valid;
  logic [3:0]           admit_dec_class;
  logic                 admit_inc_valid;
  logic [3:0]           admit_inc_class;
  decision_t [4:0]      decisions;
  logic                 admit_busy;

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
    .update_valid   (update_valid),
    .update_select  (update_select),
    .update_pending (update_pending),
    .update_flow    (update_flow),
    .update_kind    (update_kind),
    .update_length  (update_length),
    .update_deficit (update_deficit),
    .update_weight  (update_weight),
    .closes         (closes),
    .bank_rdata     (bank_rdata),
    .vtime          (vtime_q),
    .credit_ready   (credit_ready),
    .read_valid     (admit_read_valid),
    .read_possible  (admit_read_possible),
    .read_flow      (admit_read_flow),
    .write_valid    (admit_write_valid),
    .write_flow     (admit_write_flow),
    .write_data     (admit_write_data),
    .write_bytes    (admit_write_bytes),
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
    .decisions      (decisions),
    .busy           (admit_busy)
  );

  logic [7:0] admit_write_banks;
  logic [3:0] admit_enq_ports;
  logic [7:0] sweep_write_banks;
  logic [3:0] sweep_enq_ports;

  assign admit_write_banks = 8'(admit_write_valid) << bank_of(admit_write_flow);
  assign admit_enq_ports = 4'(admit_enq_valid) << admit_enq_port;
  assign admit_sending = admit_enq_ports;

  // return lane
  logic                 take_valid;
  logic [ENTRIES-1:0]   take_select;
  logic                 release_valid;
  logic [ENTRIES-1:0]   release_select;
  logic                 close_valid;
  logic [ENTRIES-1:0]   close_select;
  logic                 close_write_valid;
  logic [9:0]           close_write_flow;
  logic [63:0]          close_write_data;
  logic                 close_enq_valid;
  logic [1:0]           close_enq_port;
  logic [9:0]           close_enq_flow;
  logic [17:0]          close_enq_tag;
  logic                 pending_valid;
  logic [9:0]           pending_flow;
  logic                 close_blocked;
  logic                 return_busy;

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
    .entry_busy        (entry_busy),
    .entry_known       (entry_known),
    .entry_length      (entry_length),
    .entry_deficit     (entry_deficit),
    .entry_weight      (entry_weight),
    .entry_fresh       (entry_fresh),
    .admit_valid       (update_pending),
    .admit_kind        (update_kind),
    .admit_flow        (update_flow),
    .admit_deficit     (update_deficit),
    .admit_weight      (update_weight),
    .take_valid        (take_valid),
    .take_select       (take_select),
    .release_valid     (release_valid),
    .release_select    (release_select),
    .close_valid       (close_valid),
    .close_select      (close_select),
    .vtime             (vtime_q),
    .admit_write_banks (admit_write_banks),
    .admit_enq_ports   (admit_enq_ports),
    .sweep_write_banks (sweep_write_banks),
    .sweep_enq_ports   (sweep_enq_ports),
    .credit_spare      (credit_spare),
    .write_valid       (close_write_valid),
    .write_flow        (close_write_flow),
    .write_data        (close_write_data),
    .enq_valid         (close_enq_valid),
    .enq_port          (close_enq_port),
    .enq_flow          (close_enq_flow),
    .enq_tag           (close_enq_tag),
    .closes            (closes),
    .pending_valid     (pending_valid),
    .pending_flow      (pending_flow),
    .blocked_by_admit  (close_blocked),
    .busy              (return_busy)
  );


  // look-up lane
  logic [3:0]  dec_count;
  logic        lookup_read_valid;
  logic [9:0]  lookup_read_flow;
  logic        decide_valid;
  logic [1:0]  decide_port;
  logic [9:0]  decide_flow;
  logic [17:0] decide_tag;
  logic [17:0] decide_vtime;
  logic [3:0]  decide_class;
  logic [7:0]  decide_weight;
  logic [11:0] decide_deficit;
  logic [7:0]  head_banks;
  logic        lookup_blocked;
  logic        lookup_busy;

  tm_flow_sched_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk               (clk),
    .restart           (restart),
    .clearing          (clearing_q),
    .lku_valid         (lku_valid),
    .lku_flow          (lku_flow),
    .lku_tag           (lku_tag),
    .lku_credit        (lku_credit),
    .lkr_valid         (lkr_valid),
    .lkr_flow          (lkr_flow),
    .lkr_length        (lkr_length),
    .admit_read_possible (admit_read_possible),
    .admit_read_flow   (admit_read_flow),
    .admit_write_valid (admit_write_valid),
    .admit_write_flow  (admit_write_flow),
    .table_used        (table_used),
    .dec_count         (dec_count),
    .read_valid        (lookup_read_valid),
    .read_flow         (lookup_read_flow),
    .bank_rdata        (bank_rdata),
    .decisions         (decisions),
    .vtime             (vtime_q),
    .decide_valid      (decide_valid),
    .decide_port       (decide_port),
    .decide_flow       (decide_flow),
    .decide_tag        (decide_tag),
    .decide_vtime      (decide_vtime),
    .decide_class      (decide_class),
    .decide_weight     (decide_weight),
    .decide_deficit    (decide_deficit),
    .head_banks        (head_banks),
    .blocked_by_admit  (lookup_blocked),
    .busy              (lookup_busy)
  );


  always_ff @(posedge clk) begin
    if (restart) begin
      vtime_q <= '0;
    end else if (decide_valid) begin
      vtime_q[decide_port] <= decide_vtime;
    end
  end

  tm_flow_sched_table #(
    .ENTRIES (ENTRIES)
  ) u_table (
    .clk            (clk),
    .restart        (restart),
    .insert_valid   (decide_valid),
    .insert_flow    (decide_flow),
    .insert_port    (decide_port),
    .insert_prev    (decide_tag),
    .insert_class   (decide_class),
    .insert_weight  (decide_weight),
    .insert_deficit (decide_deficit),
    .vtime          (vtime_q),
    .update_valid   (update_valid),
    .update_select  (update_select),
    .update_kind    (update_kind),
    .update_length  (update_length),
    .update_deficit (update_deficit),
    .update_weight  (update_weight),
    .return_valid   (return_valid_q),
    .return_flow    (return_flow_q),
    .return_length  (return_length_q),
    .stray_count    (stray_count),
    .take_valid     (take_valid),
    .take_select    (take_select),
    .release_valid  (release_valid),
    .release_select (release_select),
    .close_valid    (close_valid),
    .close_select   (close_select),
    .entry_valid    (entry_valid),
    .entry_flow     (entry_flow),
    .entry_port     (entry_port),
    .entry_prev     (entry_prev),
    .entry_stale    (entry_stale),
    .entry_class    (entry_class),
    .entry_returned (entry_returned),
    .entry_busy     (entry_busy),
    .entry_known    (entry_known),
    .entry_length   (entry_length),
    .entry_deficit  (entry_deficit),
    .entry_weight   (entry_weight),
    .entry_fresh    (entry_fresh),
    .used           (table_used)
  );

  // owed enqueues
  logic        sweep_read_valid;
  logic [9:0]  sweep_read_flow;
  logic        sweep_write_valid;
  logic [9:0]  sweep_write_flow;
  logic [63:0] sweep_write_data;
  logic        sweep_enq_valid;
  logic [1:0]  sweep_enq_port;
  logic [9:0]  sweep_enq_flow;
  logic [17:0] sweep_enq_tag;
  logic [10:0] owed_count;
  logic        sweep_busy;

  // the sweeper reads after the lanes and the waiting look-ups, and writes
  // and enqueues after the admit lane but before the return lane; the window
  // comes last
  logic [7:0] admit_read_banks;

  assign admit_read_banks = 8'(admit_read_possible) << bank_of(admit_read_flow);

  tm_flow_sched_sweep u_sweep (
    .clk               (clk),
    .restart           (restart),
    .owed_add          (admit_owed),
    .owed_flow         (admit_write_flow),
    .read_banks        (admit_read_banks | head_banks),
    .write_banks       (admit_write_banks),
    .admit_valid       (adm_valid),
    .admit_flow        (adm_flow),
    .admit_write_valid (admit_write_valid),
    .admit_write_flow  (admit_write_flow),
    .close_valid       (pending_valid),
    .close_flow        (pending_flow),
    .enq_ports         (admit_enq_ports),
    .credit_spare      (credit_spare),
    .vtime             (vtime_q),
    .bank_rdata        (bank_rdata),
    .read_valid        (sweep_read_valid),
    .read_flow         (sweep_read_flow),
    .write_valid       (sweep_write_valid),
    .write_flow        (sweep_write_flow),
    .write_data        (sweep_write_data),
    .enq_valid         (sweep_enq_valid),
    .enq_port          (sweep_enq_port),
    .enq_flow          (sweep_enq_flow),
    .enq_tag           (sweep_enq_tag),
    .owed_count        (owed_count),
    .busy              (sweep_busy)
  );

  logic [7:0] sweep_read_banks;

  assign sweep_read_banks = 8'(sweep_read_valid) << bank_of(sweep_read_flow);
  assign sweep_write_banks = 8'(sweep_write_valid) << bank_of(sweep_write_flow);
  assign sweep_enq_ports = 4'(sweep_enq_valid) << sweep_enq_port;

  // registers and the word window, which reads last
  logic [15:0] stray_q;
  logic [15:0] mismatch_q;
  logic        window_valid;
  logic [9:0]  window_flow;
  logic        window_grant;
  logic        regs_busy;

  assign window_grant = window_valid && !clearing_q
                     && !(admit_read_banks[bank_of(window_flow)])
                     && !(head_banks[bank_of(window_flow)])
                     && !(sweep_read_banks[bank_of(window_flow)])
                     && !(admit_write_valid && admit_write_flow == window_flow)
                     && !(pending_valid && pending_flow == window_flow)
                     && !(sweep_write_valid && sweep_write_flow == window_flow);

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
    .table_used   (table_used),
    .owed_count   (owed_count),
    .entry_valid  (entry_valid),
    .entry_flow   (entry_flow),
    .window_valid (window_valid),
    .window_flow  (window_flow),
    .window_grant (window_grant),
    .bank_rdata   (bank_rdata),
    .busy         (regs_busy)
  );

  // bank ports; the requesters give way to each other by the rules above, so
  // at most one reader and one writer meet at a bank, and the ports are plain
  // and-or selects
  logic [7:0]       bank_ren;
  logic [7:0][6:0]  bank_raddr;
  logic [7:0]       bank_wen;
  logic [7:0][6:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_wmask;
  logic [7:0][3:0]  readers;
  logic [7:0][2:0]  writers;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      readers[k][0] = admit_read_valid && bank_of(admit_read_flow) == 3'(k);
      readers[k][1] = lookup_read_valid && bank_of(lookup_read_flow) == 3'(k);
      readers[k][2] = sweep_read_valid && bank_of(sweep_read_flow) == 3'(k);
      readers[k][3] = window_grant && bank_of(window_flow) == 3'(k);
      writers[k][0] = admit_write_valid && bank_of(admit_write_flow) == 3'(k);
      writers[k][1] = close_write_valid && bank_of(close_write_flow) == 3'(k);
      writers[k][2] = sweep_write_valid && bank_of(sweep_write_flow) == 3'(k);

      bank_ren[k] = |readers[k] && !clearing_q;
      bank_raddr[k] = ({7{readers[k][0]}} & address_of(admit_read_flow))
                    | ({7{readers[k][1]}} & address_of(lookup_read_flow))
                    | ({7{readers[k][2]}} & address_of(sweep_read_flow))
                    | ({7{readers[k][3]}} & address_of(window_flow));

      bank_wen[k] = |writers[k] || clearing_q;
      bank_waddr[k] = clearing_q ? clear_address_q
                    : ({7{writers[k][0]}} & address_of(admit_write_flow))
                    | ({7{writers[k][1]}} & address_of(close_write_flow))
                    | ({7{writers[k][2]}} & address_of(sweep_write_flow));
      bank_wdata[k] = ({64{writers[k][0] && !clearing_q}} & admit_write_data)
                    | ({64{writers[k][1] && !clearing_q}} & close_write_data)
                    | ({64{writers[k][2] && !clearing_q}} & sweep_write_data);
      bank_wmask[k] = clearing_q ? '1
                    : ({64{writers[k][0]}} & byte_mask(admit_write_bytes))
                    | ({64{writers[k][1]}} & '1)
                    | ({64{writers[k][2]}} & byte_mask(8'hE0));
    end
  end

  always_ff @(posedge clk) begin
    if (!restart) begin
      for (int k = 0; k < 8; k++) begin
        assert ($onehot0(readers[k]));
        assert ($onehot0(writers[k]));
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    tm_sram #(
      .WORDS      (128),
      .MASK_GROUP (8)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .ren       (bank_ren[k]),
      .raddr     (bank_raddr[k]),
      .wen       (bank_wen[k]),
      .waddr     (bank_waddr[k]),
      .wdata     (bank_wdata[k]),
      .wmask     (bank_wmask[k]),
      .rdata     (bank_rdata[k]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[k])
    );
  end

  // enqueue output registers, admit lane first, then the sweeper
  logic [3:0]       enq_valid_q;
  logic [3:0][9:0]  enq_flow_q;
  logic [3:0][17:0] enq_tag_q;
  logic [3:0]       sent;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sent[p] = (admit_enq_valid && admit_enq_port == 2'(p))
             || (close_enq_valid && close_enq_port == 2'(p))
             || (sweep_enq_valid && sweep_enq_port == 2'(p));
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
      if (admit_enq_valid && admit_enq_port == 2'(p)) begin
        enq_flow_q[p] <= admit_enq_flow;
        enq_tag_q[p] <= admit_enq_tag;
      end else if (sweep_enq_valid && sweep_enq_port == 2'(p)) begin
        enq_flow_q[p] <= sweep_enq_flow;
        enq_tag_q[p] <= sweep_enq_tag;
      end else begin
        enq_flow_q[p] <= close_enq_flow;
        enq_tag_q[p] <= close_enq_tag;
      end
    end
  end

  assign enq_valid = enq_valid_q;
  assign enq_flow = enq_flow_q;
  assign enq_tag = enq_tag_q;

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

  always_ff @(posedge clk) begin
    if (restart) begin
      cls_dec_valid_q <= 1'b0;
      cls_inc_valid_q <= 1'b0;
    end else begin
      cls_dec_valid_q <= !dec_empty;
      cls_inc_valid_q <= admit_inc_valid;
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
  logic [16:0] stray_sum;
  logic [16:0] mismatch_sum;

  assign stray_sum = {1'b0, stray_q} + 17'(stray_count);
  assign mismatch_sum = {1'b0, mismatch_q} + 17'(admit_mismatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q <= '0;
      mismatch_q <= '0;
    end else begin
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
             && table_used == '0 && dec_empty && !regs_busy;
    end
  end

  assign adm_room = room_q;
  assign idle = idle_q;

  // no admit arrives while the macros are cleared
  always_ff @(posedge clk) begin
    if (!restart) begin
      assert (!(clearing_q && adm_valid));
    end
  end

endmodule
