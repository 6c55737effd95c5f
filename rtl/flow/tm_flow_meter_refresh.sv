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
  input  logic [4:0]       pipe_valid,
  input  logic [4:0][9:0]  pipe_flow,
  input  logic             writeback_valid,
  input  logic [2:0]       writeback_bank,

  // update channel of the metering banks, whose address register holds the upper index bits
  output logic             read_valid,
  output logic             write_valid,
  output logic [2:0]       bank,
  input  logic [6:0]       address,
  output logic [6:0]       next_address,
  input  logic [63:0]      word,
  output logic             load,
  output logic [63:0]      load_word,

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
    WRITTEN,
    HANDOVER
  } state_t;

  state_t      state_q;
  logic [2:0]  bank_q;
  logic [2:0]  count_q;
  logic        aborted_q;
  logic [7:0]  stamp_q;
  logic [18:0] sum_q;

  // flow of the visited word
  logic [9:0] flow;

  assign bank = bank_q;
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
    for (int k = 0; k < 5; k++) begin
      if (pipe_valid[k] && pipe_flow[k] == flow) begin
        pipe_match = 1'b1;
      end
    end
  end

  // the word is refreshed in place in the update word register, and its refill time changes last
  logic [14:0] committed;
  logic [14:0] excess;
  logic [13:0] shaper;
  logic [7:0]  refill_time;
  logic [1:0]  policer_profile;
  logic [1:0]  shaper_profile;

  assign committed = word[14:0];
  assign excess = word[29:15];
  assign shaper = word[43:30];
  assign refill_time = word[51:44];
  assign policer_profile = word[53:52];
  assign shaper_profile = word[55:54];

  // elapsed times up to the stamp taken at load
  logic [7:0] elapsed_committed;
  logic [7:0] elapsed_shaper;
  logic [2:0] elapsed_bit;

  tm_flow_meter_elapsed u_elapsed_committed (
    .stamp       (stamp_q),
    .refill_time (refill_time),
    .exponent    (policer_exponent[policer_profile]),
    .elapsed     (elapsed_committed)
  );

  tm_flow_meter_elapsed u_elapsed_shaper (
    .stamp       (stamp_q),
    .refill_time (refill_time),
    .exponent    (shaper_exponent[shaper_profile]),
    .elapsed     (elapsed_shaper)
  );

  assign elapsed_bit = 3'd7 - count_q;

  // one adder serves every step, and a multiply shifts left and adds the rate for each elapsed bit, msb first
  // a product stops at 2^16, which fills every bucket, so that the sum needs 19 bits
  logic [18:0] addend;
  logic        subtract;
  logic [18:0] sum;

  always_comb begin
    addend = '0;
    subtract = 1'b0;
    case (state_q)
      COMMITTED_MULTIPLY: begin
        addend = elapsed_committed[elapsed_bit] ? 19'(policer_rate[policer_profile]) : 19'd0;
      end
      COMMITTED_ADD: begin
        addend = 19'(committed);
      end
      COMMITTED_CLAMP: begin
        addend = 19'(committed_burst[policer_profile]);
        subtract = 1'b1;
      end
      EXCESS_ADD: begin
        addend = 19'(excess);
      end
      EXCESS_CLAMP: begin
        addend = 19'(excess_burst[policer_profile]);
        subtract = 1'b1;
      end
      SHAPER_MULTIPLY: begin
        addend = elapsed_shaper[elapsed_bit] ? 19'(shaper_rate[shaper_profile]) : 19'd0;
      end
      SHAPER_ADD: begin
        addend = 19'(shaper);
      end
      SHAPER_CLAMP: begin
        addend = 19'(shaper_burst[shaper_profile]);
        subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic        multiply;
  logic [18:0] augend;
  logic [18:0] product;

  assign multiply = state_q == COMMITTED_MULTIPLY || state_q == SHAPER_MULTIPLY;
  assign augend = multiply ? {sum_q[17:0], 1'b0} : sum_q;
  assign sum = subtract ? augend - addend : augend + addend;
  assign product = (sum[18:16] != 3'd0) ? 19'h10000 : sum;

  // sequence
  // a visit that has written moves on one cycle later, so that the address stays put while the write
  // is at the macro
  logic request;
  logic write;
  logic over;
  logic advance;

  assign request = state_q == REQUEST && !clearing && !paused && !entry_match && !pipe_match && !read_busy;
  assign write = state_q == WRITE && !clearing && !aborted_q && !entry_match && !write_busy;
  assign over = !sum[18] && sum != 19'd0;

  always_comb begin
    case (state_q)
      REQUEST: advance = !paused && (entry_match || pipe_match);
      WRITE: advance = aborted_q || entry_match;
      WRITTEN: advance = 1'b1;
      HANDOVER: advance = handover_taken;
      default: advance = 1'b0;
    endcase
  end

  // The increment is taken from the register alone and selected late, because advance
  // comes from the arrival's flow compare in the same cycle.
  logic [6:0] address_step;

  assign address_step = address + 7'd1;
  assign next_address = (advance && bank_q == 3'd7) ? address_step : address;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      bank_q <= '0;
    end else if (advance) begin
      bank_q <= bank_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      state_q <= REQUEST;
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
          if (aborted_q || entry_match) begin
            count_q <= '0;
            state_q <= REQUEST;
          end else if (write) begin
            count_q <= '0;
            state_q <= WRITTEN;
          end else begin
            count_q <= count_q + 3'd1;
            if (count_q == 3'd3) begin
              state_q <= HANDOVER;
            end
          end
        end
        WRITTEN: begin
          state_q <= REQUEST;
        end
        HANDOVER: begin
          if (handover_taken) begin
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
        stamp_q <= stamp;
        sum_q <= '0;
      end
      COMMITTED_CLAMP: begin
        sum_q <= over ? sum : '0;
      end
      EXCESS_CLAMP: begin
        sum_q <= '0;
      end
      SHAPER_CLAMP: begin
      end
      COMMITTED_MULTIPLY, SHAPER_MULTIPLY: begin
        sum_q <= product;
      end
      default: begin
        sum_q <= sum;
      end
    endcase
  end

  // results written into the word
  always_comb begin
    load = 1'b0;
    load_word = word;
    case (state_q)
      COMMITTED_CLAMP: begin
        load = 1'b1;
        load_word[14:0] = over ? committed_burst[policer_profile] : sum_q[14:0];
      end
      EXCESS_CLAMP: begin
        load = 1'b1;
        load_word[29:15] = over ? excess_burst[policer_profile] : sum_q[14:0];
      end
      SHAPER_CLAMP: begin
        load = 1'b1;
        load_word[43:30] = over ? shaper_burst[shaper_profile] : sum_q[13:0];
        load_word[51:44] = stamp_q;
      end
      default: begin
      end
    endcase
  end

  // macro requests
  assign read_valid = request;
  assign write_valid = write;

  assign handover_valid = state_q == HANDOVER;
  assign handover_flow = flow;

endmodule
