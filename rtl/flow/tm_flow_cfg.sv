module tm_flow_cfg (
  input  logic              clk,
  input  logic              rst_n,

  // register access from the top
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic              cfg_error,
  output logic [31:0]       cfg_rdata,

  // schedule side registers
  output logic              scfg_valid,
  output logic              scfg_write,
  output logic [10:0]       scfg_addr,
  output logic [31:0]       scfg_wdata,
  input  logic              scfg_done,
  input  logic              scfg_error,
  input  logic [31:0]       scfg_rdata,

  // tables
  output logic [3:0][9:0]   policer_rate,
  output logic [3:0][2:0]   policer_exponent,
  output logic [3:0][14:0]  committed_burst,
  output logic [3:0][14:0]  excess_burst,
  output logic [3:0][11:0]  shaper_rate,
  output logic [3:0][2:0]   shaper_exponent,
  output logic [3:0][13:0]  shaper_burst,
  output logic [15:0][7:0]  green_minimum,
  output logic [15:0][7:0]  yellow_minimum,
  output logic [15:0][3:0]  green_slope,
  output logic [15:0][3:0]  yellow_slope,
  output logic [15:0][2:0]  average_weight,

  // settings window
  output logic              window_valid,
  output logic              window_write,
  output logic [9:0]        window_flow,
  output logic [11:0]       window_settings,
  input  logic              window_done,
  input  logic [63:0]       window_word,

  input  logic [15:0][11:0] class_depth,
  input  logic [15:0][11:0] class_average
);

  // input registers
  // the data register also carries the read data back, because the top holds cfg_wdata through an
  // access and samples cfg_rdata only with cfg_done
  logic        valid_q;
  logic        write_q;
  logic        local_q;
  logic [11:2] addr_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    local_q <= cfg_addr[1:0] == 2'b00 && cfg_addr[15:12] == 4'h0;
    addr_q <= cfg_addr[11:2];
  end

  // decode
  logic       policer_hit;
  logic       shaper_hit;
  logic       wred_hit;
  logic       state_hit;
  logic       select_hit;
  logic       window_hit;
  logic       schedule_hit;
  logic [1:0] profile;
  logic [3:0] class_index;
  logic [1:0] window_register;

  assign policer_hit = local_q && addr_q[11:5] == 7'h08;
  assign shaper_hit = local_q && addr_q[11:4] == 8'h14;
  assign wred_hit = local_q && addr_q[11:6] == 6'h08;
  assign state_hit = local_q && addr_q[11:6] == 6'h0A && !write_q;
  assign select_hit = local_q && addr_q[11:2] == 10'h0C0;
  assign window_hit = local_q && addr_q[11:4] == 8'h30 && addr_q[3:2] != 2'd0 && (!write_q || addr_q[3:2] == 2'd1);
  assign schedule_hit = local_q && addr_q[11];
  assign profile = policer_hit ? addr_q[4:3] : addr_q[3:2];
  assign class_index = addr_q[5:2];
  assign window_register = addr_q[3:2];

  // access state
  typedef enum logic [1:0] {
    IDLE,
    WINDOW,
    SCHEDULE,
    COMPLETE
  } state_t;

  state_t state_q;
  logic   start;
  logic   table_write;

  assign start = state_q == IDLE && valid_q;
  assign table_write = start && write_q;

  // tables
  logic [9:0]  select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        policer_rate[p] <= 10'd1023;
        policer_exponent[p] <= 3'd0;
        committed_burst[p] <= 15'd32767;
        excess_burst[p] <= 15'd32767;
        shaper_rate[p] <= 12'd4095;
        shaper_exponent[p] <= 3'd0;
        shaper_burst[p] <= 14'd16383;
      end
    end else if (table_write && policer_hit && !addr_q[2]) begin
      policer_rate[profile] <= data_q[9:0];
      policer_exponent[profile] <= (data_q[18:16] == 3'd7) ? 3'd6 : data_q[18:16];
    end else if (table_write && policer_hit) begin
      committed_burst[profile] <= data_q[14:0];
      excess_burst[profile] <= data_q[30:16];
    end else if (table_write && shaper_hit) begin
      shaper_rate[profile] <= data_q[11:0];
      shaper_exponent[profile] <= (data_q[14:12] == 3'd7) ? 3'd6 : data_q[14:12];
      shaper_burst[profile] <= data_q[29:16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        green_minimum[c] <= 8'd255;
        yellow_minimum[c] <= 8'd255;
        green_slope[c] <= 4'd0;
        yellow_slope[c] <= 4'd0;
        average_weight[c] <= 3'd0;
      end
    end else if (table_write && wred_hit) begin
      green_minimum[class_index] <= data_q[7:0];
      yellow_minimum[class_index] <= data_q[15:8];
      green_slope[class_index] <= data_q[19:16];
      yellow_slope[class_index] <= data_q[23:20];
      average_weight[class_index] <= data_q[26:24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (table_write && select_hit) begin
      select_q <= data_q[9:0];
    end
  end

  // table read-back
  logic [31:0] table_rdata;
  logic        table_error;

  always_comb begin
    table_rdata = '0;
    table_error = 1'b0;
    if (policer_hit && !addr_q[2]) begin
      table_rdata[9:0] = policer_rate[profile];
      table_rdata[18:16] = policer_exponent[profile];
    end else if (policer_hit) begin
      table_rdata[14:0] = committed_burst[profile];
      table_rdata[30:16] = excess_burst[profile];
    end else if (shaper_hit) begin
      table_rdata[11:0] = shaper_rate[profile];
      table_rdata[14:12] = shaper_exponent[profile];
      table_rdata[29:16] = shaper_burst[profile];
    end else if (wred_hit) begin
      table_rdata[7:0] = green_minimum[class_index];
      table_rdata[15:8] = yellow_minimum[class_index];
      table_rdata[19:16] = green_slope[class_index];
      table_rdata[23:20] = yellow_slope[class_index];
      table_rdata[26:24] = average_weight[class_index];
    end else if (state_hit) begin
      table_rdata[11:0] = class_depth[class_index];
      table_rdata[27:16] = class_average[class_index];
    end else if (select_hit) begin
      table_rdata[9:0] = select_q;
    end else begin
      table_error = 1'b1;
    end
  end

  // window reply
  logic [31:0] window_rdata;

  always_comb begin
    window_rdata = '0;
    case (window_register)
      2'd1: begin
        window_rdata[1:0] = window_word[53:52];
        window_rdata[5:4] = window_word[55:54];
        window_rdata[15:8] = window_word[63:56];
      end
      2'd2: begin
        window_rdata[14:0] = window_word[14:0];
        window_rdata[30:16] = window_word[29:15];
      end
      default: begin
        window_rdata[13:0] = window_word[43:30];
        window_rdata[23:16] = window_word[51:44];
      end
    endcase
  end

  // access sequence
  // a new access starts only after cfg_valid has been seen low, because the top drops it some cycles after cfg_done
  logic done_q;
  logic error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done_q <= 1'b0;
      error_q <= 1'b0;
      scfg_valid <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (valid_q) begin
            if (window_hit) begin
              state_q <= WINDOW;
            end else if (schedule_hit) begin
              scfg_valid <= 1'b1;
              state_q <= SCHEDULE;
            end else begin
              done_q <= 1'b1;
              error_q <= table_error;
              state_q <= COMPLETE;
            end
          end
        end
        WINDOW: begin
          if (window_done) begin
            done_q <= 1'b1;
            error_q <= 1'b0;
            state_q <= COMPLETE;
          end
        end
        SCHEDULE: begin
          if (scfg_done) begin
            scfg_valid <= 1'b0;
            done_q <= 1'b1;
            error_q <= scfg_error;
            state_q <= COMPLETE;
          end
        end
        default: begin
          if (!valid_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // the data register follows cfg_wdata while idle, holds it through the access and takes the reply at its end
  always_ff @(posedge clk) begin
    case (state_q)
      IDLE: begin
        if (!valid_q) begin
          data_q <= cfg_wdata;
        end else if (!window_hit && !schedule_hit) begin
          data_q <= table_error ? 32'd0 : table_rdata;
        end
      end
      WINDOW: begin
        if (window_done) begin
          data_q <= write_q ? 32'd0 : window_rdata;
        end
      end
      SCHEDULE: begin
        if (scfg_done) begin
          data_q <= scfg_error ? 32'd0 : scfg_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  assign cfg_done = done_q;
  assign cfg_error = error_q;
  assign cfg_rdata = data_q;

  assign scfg_write = write_q;
  assign scfg_addr = {addr_q[10:2], 2'b00};
  assign scfg_wdata = data_q;

  assign window_valid = state_q == WINDOW;
  assign window_write = write_q;
  assign window_flow = select_q;
  assign window_settings = {data_q[15:8], data_q[5:4], data_q[1:0]};

endmodule
