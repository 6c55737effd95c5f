module tm_flow_sched_table
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                      clk,
  input  logic                      restart,

  // look-up decision
  input  logic                      insert_valid,
  input  logic [9:0]                insert_flow,
  input  logic [1:0]                insert_port,
  input  logic [17:0]               insert_prev,
  input  logic [3:0]                insert_class,
  input  logic [7:0]                insert_weight,
  input  logic [11:0]               insert_deficit,

  // virtual times, for stale marking
  input  logic [3:0][17:0]          vtime,

  // admit of an in-flight flow
  input  logic                      update_valid,
  input  logic [ENTRIES-1:0]        update_select,
  input  logic                      update_kind,
  input  logic [15:0]               update_length,
  input  logic [11:0]               update_deficit,
  input  logic [7:0]                update_weight,

  // registered head-length returns
  input  logic [3:0]                return_valid,
  input  logic [3:0][9:0]           return_flow,
  input  logic [3:0][15:0]          return_length,
  output logic [2:0]                stray_count,

  // return lane
  input  logic                      take_valid,
  input  logic [ENTRIES-1:0]        take_select,
  input  logic                      release_valid,
  input  logic [ENTRIES-1:0]        release_select,
  input  logic                      close_valid,
  input  logic [ENTRIES-1:0]        close_select,

  // entries as they stand
  output logic [ENTRIES-1:0]        entry_valid,
  output logic [ENTRIES-1:0][9:0]   entry_flow,
  output logic [ENTRIES-1:0][1:0]   entry_port,
  output logic [ENTRIES-1:0][17:0]  entry_prev,
  output logic [ENTRIES-1:0]        entry_stale,
  output logic [ENTRIES-1:0][3:0]   entry_class,
  output logic [ENTRIES-1:0]        entry_returned,
  output logic [ENTRIES-1:0]        entry_busy,
  output logic [ENTRIES-1:0]        entry_known,
  output logic [ENTRIES-1:0][15:0]  entry_length,
  output logic [ENTRIES-1:0][11:0]  entry_deficit,
  output logic [ENTRIES-1:0][7:0]   entry_weight,

  output logic [ENTRIES-1:0]        entry_fresh,

  output logic [COUNT_BITS-1:0]     used
);

  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0][9:0]   flow_q;
  logic [ENTRIES-1:0][1:0]   port_q;
  logic [ENTRIES-1:0][17:0]  prev_q;
  logic [ENTRIES-1:0]        stale_q;
  logic [ENTRIES-1:0][3:0]   class_q;
  logic [ENTRIES-1:0][7:0]   weight_q;
  logic [ENTRIES-1:0][11:0]  deficit_q;
  logic [ENTRIES-1:0]        fresh_q;
  logic [ENTRIES-1:0]        known_q;
  logic [ENTRIES-1:0][15:0]  length_q;
  logic [ENTRIES-1:0]        returned_q;
  logic [ENTRIES-1:0]        busy_q;

  // free entry for a look-up, lowest first
  logic [ENTRIES-1:0] insert_select;

  always_comb begin
    insert_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        insert_select = '0;
        insert_select[i] = insert_valid;
      end
    end
  end

  // return matching by port and flow
  logic [3:0][ENTRIES-1:0] return_match;
  logic [ENTRIES-1:0]      returned_now;
  logic [ENTRIES-1:0]      nonzero_now;
  logic [ENTRIES-1:0][15:0] return_value;

  always_comb begin
    returned_now = '0;
    nonzero_now = '0;
    return_value = '0;
    stray_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        return_match[p][i] = return_valid[p] && valid_q[i] && !returned_q[i]
                          && port_q[i] == 2'(p) && flow_q[i] == return_flow[p];
        if (return_match[p][i]) begin
          returned_now[i] = 1'b1;
          nonzero_now[i] = return_length[p] != 16'd0;
          return_value[i] = return_length[p];
        end
      end
      stray_count = stray_count + 3'(return_valid[p] && !(|return_match[p]));
    end
  end

  // next state of every entry
  logic [ENTRIES-1:0]        admit_hit;
  logic [ENTRIES-1:0]        packet_hit;
  logic [ENTRIES-1:0]        record;
  logic [ENTRIES-1:0][7:0]   next_weight;
  logic [ENTRIES-1:0][11:0]  next_deficit;
  logic [ENTRIES-1:0]        next_fresh;
  logic [ENTRIES-1:0]        next_known;
  logic [ENTRIES-1:0][15:0]  next_length;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      admit_hit[i] = update_valid && update_select[i];
      packet_hit[i] = admit_hit[i] && !update_kind;
      record[i] = packet_hit[i] && !known_q[i];
      next_weight[i] = admit_hit[i] ? update_weight : weight_q[i];
      next_deficit[i] = packet_hit[i] ? update_deficit : deficit_q[i];
      next_fresh[i] = packet_hit[i] || (fresh_q[i] && !(take_valid && take_select[i]));
      next_known[i] = known_q[i] || record[i] || nonzero_now[i];
      if (nonzero_now[i]) begin
        next_length[i] = return_value[i];
      end else if (record[i]) begin
        next_length[i] = update_length;
      end else begin
        next_length[i] = length_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert_select[i]) begin
          valid_q[i] <= 1'b1;
        end else if (close_valid && close_select[i]) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_select[i]) begin
        flow_q[i] <= insert_flow;
        port_q[i] <= insert_port;
        prev_q[i] <= insert_prev;
        stale_q[i] <= 1'b0;
        class_q[i] <= insert_class;
        weight_q[i] <= insert_weight;
        deficit_q[i] <= insert_deficit;
        fresh_q[i] <= 1'b0;
        known_q[i] <= 1'b0;
        length_q[i] <= 16'd0;
        returned_q[i] <= 1'b0;
        busy_q[i] <= 1'b0;
      end else begin
        if (stale_distance(vtime[port_q[i]], prev_q[i])) begin
          stale_q[i] <= 1'b1;
        end
        weight_q[i] <= next_weight[i];
        deficit_q[i] <= next_deficit[i];
        fresh_q[i] <= next_fresh[i];
        known_q[i] <= next_known[i];
        length_q[i] <= next_length[i];
        returned_q[i] <= returned_q[i] || returned_now[i];
        if (take_valid && take_select[i]) begin
          busy_q[i] <= 1'b1;
        end else if (release_valid && release_select[i]) begin
          busy_q[i] <= 1'b0;
        end
      end
    end
  end

  logic [COUNT_BITS-1:0] used_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + COUNT_BITS'(insert_valid) - COUNT_BITS'(close_valid);
    end
  end

  assign used = used_q;

  assign entry_valid = valid_q;
  assign entry_flow = flow_q;
  assign entry_port = port_q;
  assign entry_prev = prev_q;
  assign entry_stale = stale_q;
  assign entry_class = class_q;
  assign entry_returned = returned_q;
  assign entry_busy = busy_q;
  assign entry_known = known_q;
  assign entry_length = length_q;
  assign entry_deficit = deficit_q;
  assign entry_weight = weight_q;
  assign entry_fresh = fresh_q;

  always_ff @(posedge clk) begin
    if (!restart) begin
      assert (!insert_valid || insert_select != '0);
      for (int p = 0; p < 4; p++) begin
        assert ($onehot0(return_match[p]));
      end
    end
  end

  // a flow is in at most one entry
  always_ff @(posedge clk) begin
    if (!restart && insert_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(valid_q[i] && flow_q[i] == insert_flow));
      end
    end
  end

endmodule
