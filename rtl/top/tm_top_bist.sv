module tm_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // partition state, registered at the top
  input  logic [4:0]  clearing,
  input  logic [4:0]  idle,
  input  logic        channels_empty,
  input  logic        settled,
  input  logic [35:0] fail,

  // service
  output logic        open,
  output logic        arrivals_open,
  output logic        returns_open,
  output logic        hold,
  output logic        flush,
  output logic [14:0] bist_cmd,

  // results
  output logic        busy,
  output logic        draining,
  output logic        done,
  output logic [15:0] cycles,
  output logic [35:0] fail_result
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    RESET_CLEAR,
    RUN,
    STOP_ARRIVALS,
    DRAIN,
    STOP_RETURNS,
    MARCH,
    COLLECT,
    FLUSH,
    FLUSH_CLEAR
  } state_t;

  state_t     state_q;
  logic [4:0] wait_q;
  logic       waited;
  logic       drained;
  logic       quiet;

  // the drain ends on what is owed alone, because stray returns can keep the south buffers busy
  assign waited = wait_q == 5'd0;
  assign drained = &idle && settled;
  assign quiet = drained && channels_empty;

  // drain bound
  // a return that never comes, or one that names the wrong flow, leaves a
  // departure in flight for good. From 4,096 cycles after the start the run
  // goes on without it, and the flush after the march empties the partitions.
  logic late;

  assign late = cycles[15:12] != 4'd0;

  // march position
  logic [1:0] background_q;
  logic [2:0] element_q;
  logic [6:0] step_q;
  logic       phase_q;
  logic       two_ops;
  logic       element_end;
  logic       march_end;

  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign element_end = step_q == 7'd127 && (phase_q || !two_ops);
  assign march_end = element_end && element_q == LAST_ELEMENT && background_q == 2'd3;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RESET_CLEAR;
      wait_q <= 5'd31;
      done <= 1'b0;
    end else begin
      if (!waited) begin
        wait_q <= wait_q - 5'd1;
      end
      case (state_q)
        RESET_CLEAR: begin
          if (waited && clearing == 5'd0) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (start) begin
            done <= 1'b0;
            wait_q <= 5'd4;
            state_q <= STOP_ARRIVALS;
          end
        end
        STOP_ARRIVALS: begin
          if (waited) begin
            wait_q <= 5'd8;
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (waited && (drained || late)) begin
            wait_q <= 5'd8;
            state_q <= STOP_RETURNS;
          end
        end
        STOP_RETURNS: begin
          if (waited && (quiet || (late && channels_empty))) begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          if (march_end) begin
            wait_q <= 5'd24;
            state_q <= COLLECT;
          end
        end
        COLLECT: begin
          if (waited) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          wait_q <= 5'd16;
          state_q <= FLUSH_CLEAR;
        end
        default: begin
          if (waited && clearing == 5'd0) begin
            done <= 1'b1;
            state_q <= RUN;
          end
        end
      endcase
    end
  end

  // march counters
  always_ff @(posedge clk) begin
    if (state_q != MARCH) begin
      background_q <= '0;
      element_q <= '0;
      step_q <= '0;
      phase_q <= 1'b0;
    end else if (element_end) begin
      background_q <= background_q + {1'b0, element_q == LAST_ELEMENT};
      element_q <= element_q == LAST_ELEMENT ? 3'd0 : element_q + 3'd1;
      step_q <= '0;
      phase_q <= 1'b0;
    end else if (two_ops && !phase_q) begin
      phase_q <= 1'b1;
    end else begin
      step_q <= step_q + 7'd1;
      phase_q <= 1'b0;
    end
  end

  // command of this step
  logic       downward;
  logic       write_op;
  logic       expect_one;
  logic       write_one;
  logic [6:0] address;
  logic [14:0] command;

  assign downward = element_q == 3'd3 || element_q == 3'd4;
  assign address = downward ? ~step_q : step_q;
  assign write_op = element_q == 3'd0 || (two_ops && phase_q);
  assign expect_one = element_q == 3'd2 || element_q == 3'd4;
  assign write_one = element_q == 3'd1 || element_q == 3'd3;

  always_comb begin
    command = '0;
    if (state_q == MARCH) begin
      command[0] = 1'b1;
      command[1] = write_op;
      command[2] = !write_op;
      command[3] = !write_op;
      command[5] = write_op ? write_one : expect_one;
      command[7:6] = background_q;
      command[14:8] = address;
    end else if (state_q == STOP_RETURNS) begin
      command[4] = 1'b1;
    end else if (state_q == COLLECT) begin
      command[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd <= command;
    end
  end

  // service outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      arrivals_open <= 1'b0;
      returns_open <= 1'b0;
      hold <= 1'b0;
      flush <= 1'b0;
    end else begin
      open <= state_q != RESET_CLEAR;
      arrivals_open <= state_q == RUN && !start;
      returns_open <= state_q == RUN || state_q == STOP_ARRIVALS || state_q == DRAIN;
      hold <= state_q != RUN && state_q != RESET_CLEAR && state_q != STOP_ARRIVALS;
      flush <= state_q == FLUSH;
    end
  end

  assign busy = state_q != RUN && state_q != RESET_CLEAR;
  assign draining = state_q == DRAIN || state_q == STOP_RETURNS;

  // cycle count and result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      fail_result <= '0;
    end else begin
      if (state_q == RUN && start) begin
        cycles <= 16'd1;
      end else if (busy && cycles != 16'hFFFF) begin
        cycles <= cycles + 16'd1;
      end
      if (state_q == COLLECT && waited) begin
        fail_result <= fail;
      end
    end
  end

endmodule
