module tm_flow_meter_refresh (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clearing,
  input  logic             paused,
  input  logic [7:0]       stamp,

  input  logic [3:0][9:0]  policer_rate,
  input  logic [3:0][2:0]  policer_exponent,
  input  logic [3:0][14:0] committed_burst,
  input  logic [3:0][14:0] excess_burst,
  input  logic [3:0][11:0] shaper_rate,
  input  logic [3:0][2:0]  shaper_exponent,
  input  logic [3:0][13:0] shaper_burst,

  // arrival path use of the macros
  input  logic             entry_valid,
  input  logic             entry_read,
  input  logic [9:0]       entry_flow,
  input  logic [2:0]       entry_bank,
  input  logic [5:0]       pipe_valid,
  input  logic [5:0][9:0]  pipe_flow,
  input  logic             writeback_valid,
  input  logic [2:0]       writeback_bank,

  // macro ports
  output logic             read_valid,
  output logic             write_valid,
  output logic [2:0]       bank,
  output logic [6:0]       address,
  input  logic [63:0]      read_word,
  output logic [63:0]      write_word,

  // flows handed to the arrival path
  output logic             handover_valid,
  output logic [9:0]       handover_flow,
  input  logic             handover_taken
);

  typedef enum logic [3:0] {
    REQUEST,
    WAIT_FIRST,
    WAIT_SECOND,
    LOAD,
    COMMITTED_MULTIPLY,
    COMMITTED_ADD,
    COMMITTED_CLAMP,
    EXCESS_ADD,
    EXCESS_CLAMP,
    SHAPER_MULTIPLY,
    SHAPER_ADD,
    SHAPER_CLAMP,
    WRITE,
    HANDOVER
  } state_t;

  state_t      state_q;
  logic [9:0]  index_q;
  logic [2:0]  count_q;
  logic        aborted_q;

  // word under refresh
  logic [14:0] committed_q;
  logic [14:0] excess_q;
  logic [13:0] shaper_q;
  logic [1:0]  policer_profile_q;
  logic [1:0]  shaper_profile_q;
  logic [7:0]  weight_q;
  logic [7:0]  stamp_q;
  logic [7:0]  elapsed_committed_q;
  logic [7:0]  elapsed_shaper_q;
  logic [21:0] sum_q;

  // flow of the visited word
  logic [9:0] flow;

  assign bank = index_q[2:0];
  assign address = index_q[9:3];
  assign flow[9:3] = address;
  assign flow[2:0] = bank ^ address[2:0] ^ address[5:3] ^ {2'b00, address[6]};

  // operations of the same flow and busy ports
  logic entry_match;
  logic pipe_match;
  logic read_busy;
  logic write_busy;

  assign entry_match = entry_valid && entry_flow == flow;
  assign read_busy = entry_read && entry_bank == bank;
  assign write_busy = writeback_valid && writeback_bank == bank;

  always_comb begin
    pipe_match = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (pipe_valid[k] && pipe_flow[k] == flow) begin
        pipe_match = 1'b1;
      end
    end
  end

  // elapsed times of the word's profiles
  logic [1:0] word_policer_profile;
  logic [1:0] word_shaper_profile;
  logic [7:0] elapsed_committed;
  logic [7:0] elapsed_shaper;

  assign word_policer_profile = read_word[53:52];
  assign word_shaper_profile = read_word[55:54];

  tm_flow_meter_elapsed u_elapsed_committed (
    .stamp       (stamp),
    .refill_time (read_word[51:44]),
    .exponent    (policer_exponent[word_policer_profile]),
    .elapsed     (elapsed_committed)
  );

  tm_flow_meter_elapsed u_elapsed_shaper (
    .stamp       (stamp),
    .refill_time (read_word[51:44]),
    .exponent    (shaper_exponent[word_shaper_profile]),
    .elapsed     (elapsed_shaper)
  );

  // one adder serves every step, and a multiply shifts left and adds the rate for each elapsed bit, msb first
  logic [21:0] addend;
  logic        subtract;
  logic [21:0] sum;

  always_comb begin
    addend = '0;
    subtract = 1'b0;
    case (state_q)
      COMMITTED_MULTIPLY: begin
        addend = elapsed_committed_q[7] ? 22'(policer_rate[policer_profile_q]) : 22'd0;
      end
      COMMITTED_ADD: begin
        addend = 22'(committed_q);
      end
      COMMITTED_CLAMP: begin
        addend = 22'(committed_burst[policer_profile_q]);
        subtract = 1'b1;
      end
      EXCESS_ADD: begin
        addend = 22'(excess_q);
      end
      EXCESS_CLAMP: begin
        addend = 22'(excess_burst[policer_profile_q]);
        subtract = 1'b1;
      end
      SHAPER_MULTIPLY: begin
        addend = elapsed_shaper_q[7] ? 22'(shaper_rate[shaper_profile_q]) : 22'd0;
      end
      SHAPER_ADD: begin
        addend = 22'(shaper_q);
      end
      SHAPER_CLAMP: begin
        addend = 22'(shaper_burst[shaper_profile_q]);
        subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic        multiply;
  logic [21:0] augend;

  assign multiply = state_q == COMMITTED_MULTIPLY || state_q == SHAPER_MULTIPLY;
  assign augend = multiply ? {sum_q[20:0], 1'b0} : sum_q;
  assign sum = subtract ? augend - addend : augend + addend;

  // sequence
  logic request;
  logic write;
  logic over;

  assign request = state_q == REQUEST && !clearing && !paused && !entry_match && !pipe_match && !read_busy;
  assign write = state_q == WRITE && !clearing && !aborted_q && !entry_match && !write_busy;
  assign over = !sum[21] && sum != 22'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      state_q <= REQUEST;
      index_q <= '0;
      count_q <= '0;
      aborted_q <= 1'b0;
    end else begin
      if (entry_match && state_q != REQUEST) begin
        aborted_q <= 1'b1;
      end
      case (state_q)
        REQUEST: begin
          if (paused) begin
            count_q <= '0;
          end else if (entry_match || pipe_match) begin
            index_q <= index_q + 10'd1;
            count_q <= '0;
          end else if (read_busy) begin
            count_q <= count_q + 3'd1;
            if (count_q == 3'd3) begin
              state_q <= HANDOVER;
            end
          end else begin
            count_q <= '0;
            aborted_q <= 1'b0;
            state_q <= WAIT_FIRST;
          end
        end
        COMMITTED_MULTIPLY, SHAPER_MULTIPLY: begin
          count_q <= count_q + 3'd1;
          if (count_q == 3'd7) begin
            state_q <= state_t'(state_q + 4'd1);
          end
        end
        WRITE: begin
          if (aborted_q || entry_match || write) begin
            index_q <= index_q + 10'd1;
            count_q <= '0;
            state_q <= REQUEST;
          end else begin
            count_q <= count_q + 3'd1;
            if (count_q == 3'd3) begin
              state_q <= HANDOVER;
            end
          end
        end
        HANDOVER: begin
          if (handover_taken) begin
            index_q <= index_q + 10'd1;
            count_q <= '0;
            state_q <= REQUEST;
          end
        end
        default: begin
          state_q <= state_t'(state_q + 4'd1);
        end
      endcase
    end
  end

  // arithmetic
  always_ff @(posedge clk) begin
    case (state_q)
      LOAD: begin
        committed_q <= read_word[14:0];
        excess_q <= read_word[29:15];
        shaper_q <= read_word[43:30];
        policer_profile_q <= word_policer_profile;
        shaper_profile_q <= word_shaper_profile;
        weight_q <= read_word[63:56];
        stamp_q <= stamp;
        elapsed_committed_q <= elapsed_committed;
        elapsed_shaper_q <= elapsed_shaper;
        sum_q <= '0;
      end
      COMMITTED_MULTIPLY: begin
        sum_q <= sum;
        elapsed_committed_q <= {elapsed_committed_q[6:0], 1'b0};
      end
      COMMITTED_CLAMP: begin
        if (over) begin
          committed_q <= committed_burst[policer_profile_q];
          sum_q <= sum;
        end else begin
          committed_q <= sum_q[14:0];
          sum_q <= '0;
        end
      end
      EXCESS_CLAMP: begin
        excess_q <= over ? excess_burst[policer_profile_q] : sum_q[14:0];
        sum_q <= '0;
      end
      SHAPER_MULTIPLY: begin
        sum_q <= sum;
        elapsed_shaper_q <= {elapsed_shaper_q[6:0], 1'b0};
      end
      SHAPER_CLAMP: begin
        shaper_q <= over ? shaper_burst[shaper_profile_q] : sum_q[13:0];
      end
      default: begin
        sum_q <= sum;
      end
    endcase
  end

  // macro requests
  assign read_valid = request;
  assign write_valid = write;
  assign write_word = {weight_q, shaper_profile_q, policer_profile_q, stamp_q, shaper_q, excess_q, committed_q};

  assign handover_valid = state_q == HANDOVER;
  assign handover_flow = flow;

endmodule
