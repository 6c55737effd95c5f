module tm_flow_meter_wred (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic [3:0]        rotation,

  input  logic              admit_valid,
  input  logic [3:0]        admit_class,
  // five decrement lanes, lane l in cls_dec_class[4l+3:4l]
  input  logic [4:0]        cls_dec_valid,
  input  logic [19:0]       cls_dec_class,
  input  logic              cls_inc_valid,
  input  logic [3:0]        cls_inc_class,
  input  logic [15:0][2:0]  average_weight,

  input  logic              random_step,
  output logic [11:0]       random,

  output logic [15:0][11:0] class_depth,
  output logic [15:0][11:0] class_average
);

  localparam logic [15:0] SEED = 16'hACE1;

  // class depths
  logic [15:0][11:0] depth_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      logic [1:0]  up;
      logic [2:0]  down;
      logic [13:0] next;
      up = 2'(admit_valid && admit_class == 4'(c)) + 2'(cls_inc_valid && cls_inc_class == 4'(c));
      down = '0;
      for (int l = 0; l < 5; l++) begin
        down = down + 3'(cls_dec_valid[l] && cls_dec_class[4 * l +: 4] == 4'(c));
      end
      next = {2'd0, depth_q[c]} + {12'd0, up} - {11'd0, down};
      if (!rst_n || flush) begin
        depth_q[c] <= '0;
      end else if (next[13]) begin
        depth_q[c] <= '0;
      end else if (next[12]) begin
        depth_q[c] <= 12'hFFF;
      end else begin
        depth_q[c] <= next[11:0];
      end
    end
  end

  // average rotation
  // the distance of the sampled class is applied one cycle later, when that class's average is read again
  logic [15:0][11:0] average_q;
  logic [3:0]  sample_class;
  logic [12:0] sample_difference;
  logic [11:0] sample_magnitude_q;
  logic        sample_below_q;

  assign sample_difference = {1'b0, depth_q[rotation]} - {1'b0, average_q[rotation]};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sample_magnitude_q <= '0;
      sample_below_q <= 1'b0;
    end else begin
      sample_magnitude_q <= sample_difference[12] ? 12'(-sample_difference) : sample_difference[11:0];
      sample_below_q <= sample_difference[12];
    end
  end

  // average step
  logic [11:0] sample_average;
  logic [11:0] step;
  logic [11:0] average_next;

  assign sample_class = rotation - 4'd1;
  assign sample_average = average_q[sample_class];
  assign step = sample_magnitude_q >> average_weight[sample_class];

  always_comb begin
    if (sample_magnitude_q == 12'd0) begin
      average_next = sample_average;
    end else if (sample_below_q) begin
      average_next = sample_average - ((step == 12'd0) ? 12'd1 : step);
    end else begin
      average_next = sample_average + ((step == 12'd0) ? 12'd1 : step);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_n || flush) begin
        average_q[c] <= '0;
      end else if (sample_class == 4'(c)) begin
        average_q[c] <= average_next;
      end
    end
  end

  // random number, one step per arrival in cycle 5
  // the arrival in cycle 4 is given the value that it will meet there
  logic [15:0] random_q;
  logic [15:0] random_next;

  assign random_next = {random_q[0] ^ random_q[2] ^ random_q[3] ^ random_q[5], random_q[15:1]};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      random_q <= SEED;
    end else if (random_step) begin
      random_q <= random_next;
    end
  end

  assign random = random_step ? random_next[11:0] : random_q[11:0];
  assign class_depth = depth_q;
  assign class_average = average_q;

endmodule
