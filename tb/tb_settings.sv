module tb_settings;

  // top registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] BIST_START = 16'h0010;
  localparam logic [15:0] BIST_CYCLES = 16'h0014;
  localparam logic [15:0] BIST_FAIL0 = 16'h0018;
  localparam logic [15:0] BIST_FAIL1 = 16'h001C;
  localparam logic [15:0] ARRIVALS = 16'h0020;
  localparam logic [15:0] DEPARTURES = 16'h0024;
  localparam logic [15:0] RETURNS = 16'h0028;
  localparam logic [15:0] STRAY_RETURNS = 16'h002C;

  // arrival-path registers
  localparam logic [15:0] POLICER_RATE = 16'h0100;
  localparam logic [15:0] POLICER_BURST = 16'h0104;
  localparam logic [15:0] SHAPER = 16'h0140;
  localparam logic [15:0] WRED = 16'h0200;
  localparam logic [15:0] CLASS_STATE = 16'h0280;
  localparam logic [15:0] FLOW_SELECT = 16'h0300;
  localparam logic [15:0] FLOW_SETTINGS = 16'h0304;
  localparam logic [15:0] FLOW_POLICER = 16'h0308;
  localparam logic [15:0] FLOW_SHAPER = 16'h030C;

  // schedule-side registers
  localparam logic [15:0] VTIME = 16'h0800;
  localparam logic [15:0] STRAY = 16'h0810;
  localparam logic [15:0] MISMATCH = 16'h0814;
  localparam logic [15:0] OCCUPANCY = 16'h0818;
  localparam logic [15:0] WORD_SELECT = 16'h0820;
  localparam logic [15:0] WORD_LOW = 16'h0824;
  localparam logic [15:0] WORD_HIGH = 16'h0828;
  localparam logic [15:0] WORD_STATE = 16'h082C;

  // mirror of the configuration tables
  int rate_committed [4];
  int exponent_committed [4];
  int burst_committed [4];
  int burst_excess [4];
  int rate_shaper [4];
  int exponent_shaper [4];
  int burst_shaper [4];
  int green_min [16];
  int yellow_min [16];
  int green_slope [16];
  int yellow_slope [16];
  int average_shift [16];

  initial begin
    reset_tables();
  end

  // values after a core reset
  function automatic void reset_tables();
    for (int p = 0; p < 4; p++) begin
      rate_committed[p] = 1023;
      exponent_committed[p] = 0;
      burst_committed[p] = 32767;
      burst_excess[p] = 32767;
      rate_shaper[p] = 4095;
      exponent_shaper[p] = 0;
      burst_shaper[p] = 16383;
    end
    for (int c = 0; c < 16; c++) begin
      green_min[c] = 255;
      yellow_min[c] = 255;
      green_slope[c] = 0;
      yellow_slope[c] = 0;
      average_shift[c] = 0;
    end
  endfunction

  function automatic logic [31:0] policer_rate_word(input int profile);
    logic [31:0] word;
    word = '0;
    word[9:0] = rate_committed[profile][9:0];
    word[18:16] = exponent_committed[profile][2:0];
    return word;
  endfunction

  function automatic logic [31:0] policer_burst_word(input int profile);
    logic [31:0] word;
    word = '0;
    word[14:0] = burst_committed[profile][14:0];
    word[30:16] = burst_excess[profile][14:0];
    return word;
  endfunction

  function automatic logic [31:0] shaper_word(input int profile);
    logic [31:0] word;
    word = '0;
    word[11:0] = rate_shaper[profile][11:0];
    word[14:12] = exponent_shaper[profile][2:0];
    word[29:16] = burst_shaper[profile][13:0];
    return word;
  endfunction

  function automatic logic [31:0] wred_word(input int class_id);
    logic [31:0] word;
    word = '0;
    word[7:0] = green_min[class_id][7:0];
    word[15:8] = yellow_min[class_id][7:0];
    word[19:16] = green_slope[class_id][3:0];
    word[23:20] = yellow_slope[class_id][3:0];
    word[26:24] = average_shift[class_id][2:0];
    return word;
  endfunction

  // Tables change only while no arrival that reads them is in flight.
  task automatic policer(input int profile, input int rate, input int exponent, input int committed, input int excess);
    rate_committed[profile] = rate;
    exponent_committed[profile] = exponent;
    burst_committed[profile] = committed;
    burst_excess[profile] = excess;
    huila_tm_tb.apb.write_ok(POLICER_RATE + 16'(8 * profile), policer_rate_word(profile));
    huila_tm_tb.apb.write_ok(POLICER_BURST + 16'(8 * profile), policer_burst_word(profile));
  endtask

  task automatic shaper(input int profile, input int rate, input int exponent, input int burst);
    rate_shaper[profile] = rate;
    exponent_shaper[profile] = exponent;
    burst_shaper[profile] = burst;
    huila_tm_tb.apb.write_ok(SHAPER + 16'(4 * profile), shaper_word(profile));
  endtask

  task automatic wred(input int class_id, input int green, input int yellow, input int slope_green, input int slope_yellow, input int shift);
    green_min[class_id] = green;
    yellow_min[class_id] = yellow;
    green_slope[class_id] = slope_green;
    yellow_slope[class_id] = slope_yellow;
    average_shift[class_id] = shift;
    huila_tm_tb.apb.write_ok(WRED + 16'(4 * class_id), wred_word(class_id));
  endtask

  function automatic logic [31:0] settings_word(input int policer_profile, input int shaper_profile, input int weight);
    logic [31:0] word;
    word = '0;
    word[1:0] = policer_profile[1:0];
    word[5:4] = shaper_profile[1:0];
    word[15:8] = weight[7:0];
    return word;
  endfunction

  // per-flow settings through the window; the flow must be quiet meanwhile
  task automatic flow(input int flow_id, input int policer_profile, input int shaper_profile, input int weight);
    huila_tm_tb.apb.write_ok(FLOW_SELECT, 32'(flow_id));
    huila_tm_tb.apb.write_ok(FLOW_SETTINGS, settings_word(policer_profile, shaper_profile, weight));
    huila_tm_tb.model.settings_written(flow_id, policer_profile, shaper_profile);
  endtask

  task automatic hold_departures(input logic hold);
    huila_tm_tb.apb.write_ok(CONTROL, {30'h0, hold, 1'b0});
  endtask

endmodule
