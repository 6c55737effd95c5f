module tm_flow_sched_table
  import tm_flow_sched_pkg::*;
#(
  parameter int ENTRIES = 12,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                      clk,
  input  logic                      restart,

  // look-up issue in L0, and its word two cycles later
  input  logic                      alloc_valid,
  input  logic [9:0]                alloc_flow,
  input  logic [1:0]                alloc_port,
  output logic [INDEX_BITS-1:0]     free_index,
  output logic                      full,
  input  logic                      load_valid,
  input  logic [INDEX_BITS-1:0]     load_index,
  input  logic                      load_keep_weight,
  input  logic                      load_keep_deficit,
  // verilator lint_off UNUSEDSIGNAL
  input  word_t                     load_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENTRIES-1:0]        unloaded,

  // the port whose virtual time moved in the last cycle, for stale marking
  input  logic                      moved_valid,
  input  logic [1:0]                moved_port,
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
  // a taken entry is no longer marked returned, and an abandoned close marks
  // it again
  input  logic                      take_valid,
  input  logic [INDEX_BITS-1:0]     take_index,
  input  logic                      release_valid,
  input  logic                      close_valid,
  input  logic [INDEX_BITS-1:0]     close_index,
  input  logic [ENTRIES-1:0]        lane,

  // entries as they stand, a length of 0 meaning that no next head is known
  output logic [ENTRIES-1:0]        entry_valid,
  output logic [ENTRIES-1:0][9:0]   entry_flow,
  output logic [ENTRIES-1:0][1:0]   entry_port,
  output logic [ENTRIES-1:0][17:0]  entry_prev,
  output logic [ENTRIES-1:0]        entry_stale,
  output logic [ENTRIES-1:0][3:0]   entry_class,
  output logic [ENTRIES-1:0]        entry_returned,
  output logic [ENTRIES-1:0][15:0]  entry_length,
  output logic [ENTRIES-1:0][11:0]  entry_deficit,
  output logic [ENTRIES-1:0][7:0]   entry_weight
);

  logic [ENTRIES-1:0]        valid_q;
  logic [ENTRIES-1:0][9:0]   flow_q;
  logic [ENTRIES-1:0][1:0]   port_q;
  logic [ENTRIES-1:0][17:0]  prev_q;
  logic [ENTRIES-1:0]        stale_q;
  logic [ENTRIES-1:0][3:0]   class_q;
  logic [ENTRIES-1:0][7:0]   weight_q;
  logic [ENTRIES-1:0][11:0]  deficit_q;
  logic [ENTRIES-1:0][15:0]  length_q;
  logic [ENTRIES-1:0]        returned_q;

  // free entry for a look-up, lowest first
  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        free_index = INDEX_BITS'(i);
      end
    end
  end

  assign full = &valid_q;

  // return matching by port and flow
  // each port's matches are formed in a row of their own, because some
  // simulators take no further select after a variable index
  logic [3:0][ENTRIES-1:0]  return_match;
  logic [ENTRIES-1:0]       match_row;
  logic [ENTRIES-1:0]       returned_now;
  logic [ENTRIES-1:0]       nonzero_now;
  logic [ENTRIES-1:0][15:0] return_value;

  always_comb begin
    returned_now = '0;
    nonzero_now = '0;
    return_value = '0;
    stray_count = 3'd0;
    match_row = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        match_row[i] = return_valid[p] && valid_q[i] && !returned_q[i] && !lane[i]
                    && port_q[i] == 2'(p) && flow_q[i] == return_flow[p];
        if (match_row[i]) begin
          returned_now[i] = 1'b1;
          nonzero_now[i] = return_length[p] != 16'd0;
          return_value[i] = return_length[p];
        end
      end
      return_match[p] = match_row;
      stray_count = stray_count + 3'(return_valid[p] && !(|match_row));
    end
  end

  // next state of every entry
  logic [ENTRIES-1:0] admit_hit;
  logic [ENTRIES-1:0] packet_hit;
  logic [ENTRIES-1:0] loading;
  logic [ENTRIES-1:0] taking;
  logic [ENTRIES-1:0] releasing;
  logic [ENTRIES-1:0] allocating;
  logic [17:0]        moved_vtime;

  assign moved_vtime = vtime[moved_port];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      admit_hit[i] = update_valid && update_select[i];
      packet_hit[i] = admit_hit[i] && !update_kind;
      loading[i] = load_valid && load_index == INDEX_BITS'(i);
      taking[i] = take_valid && take_index == INDEX_BITS'(i);
      releasing[i] = release_valid && close_index == INDEX_BITS'(i);
      allocating[i] = alloc_valid && free_index == INDEX_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocating[i]) begin
          valid_q[i] <= 1'b1;
        end else if (close_valid && close_index == INDEX_BITS'(i)) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocating[i]) begin
        flow_q[i] <= alloc_flow;
        port_q[i] <= alloc_port;
        stale_q[i] <= 1'b0;
        length_q[i] <= 16'd0;
        returned_q[i] <= 1'b0;
      end else begin
        // entries whose look-up has not yet read the word have no tag
        if (moved_valid && port_q[i] == moved_port && !unloaded[i]
            && stale_distance(moved_vtime, prev_q[i])) begin
          stale_q[i] <= 1'b1;
        end
        if (nonzero_now[i]) begin
          length_q[i] <= return_value[i];
        end else if (packet_hit[i] && length_q[i] == 16'd0) begin
          length_q[i] <= update_length;
        end
        if (taking[i]) begin
          returned_q[i] <= 1'b0;
        end else if (returned_now[i] || releasing[i]) begin
          returned_q[i] <= 1'b1;
        end
      end

      if (loading[i]) begin
        prev_q[i] <= load_word.tag;
        class_q[i] <= load_word.class_id;
      end

      // a taken entry with a known head charges its deficit in this flight,
      // so what stays is only a deficit admitted from then on
      if (admit_hit[i]) begin
        weight_q[i] <= update_weight;
      end else if (loading[i] && !load_keep_weight) begin
        weight_q[i] <= load_word.weight;
      end
      if (packet_hit[i]) begin
        deficit_q[i] <= update_deficit;
      end else if (taking[i] && length_q[i] != 16'd0) begin
        deficit_q[i] <= 12'd0;
      end else if (loading[i] && !load_keep_deficit) begin
        deficit_q[i] <= load_word.deficit;
      end
    end
  end

  assign entry_valid = valid_q;
  assign entry_flow = flow_q;
  assign entry_port = port_q;
  assign entry_prev = prev_q;
  assign entry_stale = stale_q;
  assign entry_class = class_q;
  assign entry_returned = returned_q;
  assign entry_length = length_q;
  assign entry_deficit = deficit_q;
  assign entry_weight = weight_q;

  // checks start at the first reset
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
      assert (!alloc_valid || !full);
      assert (!load_valid || valid_q[load_index]);
      for (int p = 0; p < 4; p++) begin
        assert (at_most_one(32'(return_match[p])));
      end
    end
  end

  // a flow is in at most one entry
  always_ff @(posedge clk) begin
    if (checking_q && !restart && alloc_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(valid_q[i] && flow_q[i] == alloc_flow));
      end
    end
  end

endmodule
