module tm_flow_meter_elapsed (
  input  logic [7:0] stamp,
  input  logic [7:0] refill_time,
  input  logic [2:0] exponent,
  output logic [7:0] elapsed
);

  // masking both times before the subtraction counts whole steps of 2^exponent stamps
  logic [7:0] mask;
  logic [7:0] difference;

  assign mask = 8'hFF << exponent;
  assign difference = (stamp & mask) - (refill_time & mask);
  assign elapsed = difference >> exponent;

endmodule
