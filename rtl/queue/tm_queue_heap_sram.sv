module tm_queue_heap_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_mode,
  input  logic [14:0] bist_cmd,
  output logic [4:0]  bist_fail,
  output logic        clearing,
  output logic [6:1]  ahead_valid,
  output logic [6:1]  ahead_insert,
  output logic [3:0]  ahead_node [6:1],
  input  logic        enter,
  input  logic        enter_request,
  input  logic        enter_insert,
  input  logic        enter_delete,
  input  logic [27:0] enter_value,
  input  logic [4:0]  enter_node,
  output logic        hole_write,
  output logic [4:0]  hole_node,
  output logic [27:0] hole_entry,
  output logic [4:0]  hole_count
);

  // positions after P6, with the level-L stage at position 3 * (L - 6)
  logic        slot_valid [1:12];
  logic        slot_insert [1:12];
  logic        slot_delete [1:12];
  logic [27:0] slot_value [1:12];
  logic [7:0]  slot_node [1:12];

  // ports of levels 7 to 10
  logic        read [4];
  logic [7:0]  read_address [4];
  logic        write [4];
  logic [7:0]  write_address [4];
  logic        write_half [4];
  logic [31:0] write_data [4];
  logic [63:0] read_data [4];

  // last write of each level, laid over a read that missed it
  logic        last_valid_q [4];
  logic [7:0]  last_address_q [4];
  logic        last_half_q [4];
  logic [31:0] last_data_q [4];

  // stage outputs, levels 7 to 10
  logic        stage_go [4];
  logic        stage_right [4];
  logic [27:0] stage_next [4];
  logic [27:0] stage_hole_entry [4];
  logic [4:0]  stage_hole_count [4];
  logic [27:0] stage_child_entry [4];
  logic [3:0]  stage_child_count [4];

  // registers start random in simulation, so the checks wait for the first
  // reset. The flop has no load in synthesis, which ignores assertions.
  // verilator lint_off PROCASSINIT
  logic checking_q = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (restart) begin
      checking_q <= 1'b1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    localparam int POSITION = 3 * (s + 1);
    localparam int COUNT_BITS = 4 - s;

    logic [7:0]  node;
    logic [63:0] word;
    logic [COUNT_BITS:0]   hole_count_level;
    logic [COUNT_BITS-1:0] child_count_level;

    assign node = slot_node[POSITION];

    // forwarding of the write presented one cycle ago
    always_comb begin
      word = read_data[s];
      if (last_valid_q[s] && last_address_q[s] == node) begin
        if (last_half_q[s]) begin
          word[63:32] = last_data_q[s];
        end else begin
          word[31:0] = last_data_q[s];
        end
      end
    end

    tm_queue_heap_step #(
      .COUNT_BITS (COUNT_BITS)
    ) u_step (
      .insert      (slot_insert[POSITION]),
      .delete      (slot_delete[POSITION]),
      .value       (slot_value[POSITION]),
      .carry       (slot_value[POSITION]),
      .force_swap  (1'b0),
      .left_entry  (word[27:0]),
      .left_count  (word[28+:COUNT_BITS]),
      .right_entry (word[59:32]),
      .right_count (word[60+:COUNT_BITS]),
      .right_side  (stage_right[s]),
      .go          (stage_go[s]),
      .hole_entry  (stage_hole_entry[s]),
      .hole_count  (hole_count_level),
      .child_entry (stage_child_entry[s]),
      .child_count (child_count_level),
      .next_value  (stage_next[s])
    );

    assign stage_hole_count[s] = 5'(hole_count_level);
    assign stage_child_count[s] = 4'(child_count_level);

    // count bits above the level's width stay zero
    if (COUNT_BITS < 4) begin : g_narrow
      always_ff @(posedge clk) begin
        if (checking_q && !restart && slot_valid[POSITION]) begin
          assert (word[31:28+COUNT_BITS] == '0 && word[63:60+COUNT_BITS] == '0);
        end
      end
    end
  end

  // shift through the positions
  always_ff @(posedge clk) begin
    for (int j = 1; j < 12; j++) begin
      if (j % 3 == 0) begin
        slot_valid[j+1] <= slot_valid[j] && stage_go[j/3-1];
        slot_value[j+1] <= stage_next[j/3-1];
        slot_node[j+1] <= {slot_node[j][6:0], stage_right[j/3-1]};
      end else begin
        slot_valid[j+1] <= slot_valid[j];
        slot_value[j+1] <= slot_value[j];
        slot_node[j+1] <= slot_node[j];
      end
      slot_insert[j+1] <= slot_insert[j];
      slot_delete[j+1] <= slot_delete[j];
    end
    slot_valid[1] <= enter;
    slot_insert[1] <= enter_insert;
    slot_delete[1] <= enter_delete;
    slot_value[1] <= enter_value;
    slot_node[1] <= {3'b000, enter_node};
    if (restart) begin
      for (int j = 1; j <= 12; j++) begin
        slot_valid[j] <= 1'b0;
      end
    end
  end

  // reads: the stage that chooses a node of level L-1 reads the pair below it
  always_comb begin
    read[0] = enter;
    read_address[0] = {3'b000, enter_node};
    for (int s = 1; s < 4; s++) begin
      read[s] = slot_valid[3*s] && stage_go[s-1];
      read_address[s] = {slot_node[3*s][6:0], stage_right[s-1]};
    end
  end

  // writes: an insert writes its child in its own stage, a sift-down its hole one stage later
  logic sift [4];
  logic grow [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sift[s] = slot_valid[3*(s+1)] && !slot_insert[3*(s+1)];
      grow[s] = slot_valid[3*(s+1)] && slot_insert[3*(s+1)];
    end
    for (int s = 0; s < 4; s++) begin
      write[s] = 1'b0;
      write_address[s] = '0;
      write_half[s] = 1'b0;
      write_data[s] = '0;
      if (grow[s]) begin
        write[s] = 1'b1;
        write_address[s] = slot_node[3*(s+1)];
        write_half[s] = stage_right[s];
        write_data[s] = {stage_child_count[s], stage_child_entry[s]};
      end
      if (s < 3 && sift[s+1]) begin
        write[s] = 1'b1;
        write_address[s] = {1'b0, slot_node[3*(s+2)][7:1]};
        write_half[s] = slot_node[3*(s+2)][0];
        write_data[s] = {stage_hole_count[s+1][3:0], stage_hole_entry[s+1]};
      end
    end
    // a sift-down into a leaf writes the leaf in the level-10 stage
    if (sift[3] && stage_go[3]) begin
      write[3] = 1'b1;
      write_address[3] = slot_node[12];
      write_half[3] = stage_right[3];
      write_data[3] = {3'b000, !slot_delete[12], slot_value[12]};
    end
  end

  // the hole of a level-7 stage sift-down is a level-6 node, in flops
  assign hole_write = sift[0];
  assign hole_node = slot_node[3][4:0];
  assign hole_entry = stage_hole_entry[0];
  assign hole_count = stage_hole_count[0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (restart) begin
        last_valid_q[s] <= 1'b0;
      end else begin
        last_valid_q[s] <= write[s];
      end
      last_address_q[s] <= write_address[s];
      last_half_q[s] <= write_half[s];
      last_data_q[s] <= write_data[s];
    end
  end

  // positions 1 to 6 as they will be next cycle, with operations that may stop still counted
  always_comb begin
    ahead_valid[1] = enter_request;
    ahead_insert[1] = enter_insert;
    ahead_node[1] = enter_node[4:1];
    for (int j = 2; j <= 6; j++) begin
      ahead_valid[j] = slot_valid[j-1];
      ahead_insert[j] = slot_insert[j-1];
      if (j <= 4) begin
        ahead_node[j] = slot_node[j-1][4:1];
      end else begin
        ahead_node[j] = slot_node[j-1][5:2];
      end
    end
  end

  // clear after reset and flush
  logic       clear_q;
  logic [6:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (restart) begin
      clear_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_q) begin
      clear_q <= clear_address_q != 7'd127;
      clear_address_q <= clear_address_q + 1'b1;
    end
  end

  assign clearing = clear_q;

  // wrappers
  logic        port_ren [5];
  logic [6:0]  port_raddr [5];
  logic        port_wen [5];
  logic [6:0]  port_waddr [5];
  logic [63:0] port_wdata [5];
  logic [63:0] port_wmask [5];
  logic [63:0] port_rdata [5];

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      port_ren[m] = 1'b0;
      port_raddr[m] = '0;
      port_wen[m] = 1'b0;
      port_waddr[m] = '0;
      port_wdata[m] = '0;
      port_wmask[m] = '1;
    end
    for (int m = 0; m < 3; m++) begin
      port_ren[m] = read[m];
      port_raddr[m] = read_address[m][6:0];
      port_wen[m] = write[m];
      port_waddr[m] = write_address[m][6:0];
      port_wdata[m] = {write_data[m], write_data[m]};
      port_wmask[m] = write_half[m] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end
    for (int m = 3; m < 5; m++) begin
      port_ren[m] = read[3] && read_address[3][7] == (m == 4);
      port_raddr[m] = read_address[3][6:0];
      port_wen[m] = write[3] && write_address[3][7] == (m == 4);
      port_waddr[m] = write_address[3][6:0];
      port_wdata[m] = {write_data[3], write_data[3]};
      port_wmask[m] = write_half[3] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};
    end
    if (clear_q) begin
      for (int m = 0; m < 5; m++) begin
        port_ren[m] = 1'b0;
        port_wen[m] = m >= 2 || !clear_address_q[6];
        port_waddr[m] = clear_address_q;
        port_wdata[m] = '0;
        port_wmask[m] = '1;
      end
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    tm_sram #(
      .WORDS      (m < 2 ? 64 : 128),
      .MASK_GROUP (32)
    ) u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .ren       (port_ren[m]),
      .raddr     (port_raddr[m]),
      .wen       (port_wen[m]),
      .waddr     (port_waddr[m]),
      .wdata     (port_wdata[m]),
      .wmask     (port_wmask[m]),
      .rdata     (port_rdata[m]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[m])
    );
  end

  // level 10 is split by word address bit 7
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      read_data[s] = port_rdata[s];
    end
    read_data[3] = slot_node[12][7] ? port_rdata[4] : port_rdata[3];
  end

  always_ff @(posedge clk) begin
    if (checking_q && !restart && !clear_q) begin
      for (int s = 0; s < 3; s++) begin
        assert (!(grow[s] && sift[s+1]));
      end
      assert (!(grow[3] && stage_go[3]));
    end
  end

endmodule
