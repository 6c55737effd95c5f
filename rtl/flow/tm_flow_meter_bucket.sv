module tm_flow_meter_bucket (
  input  logic        chain,
  input  logic [14:0] chain_committed,
  input  logic [14:0] chain_excess,
  input  logic [13:0] chain_shaper,
  input  logic [14:0] base_committed,
  input  logic [14:0] base_excess,
  input  logic [13:0] base_shaper,

  // sums prepared in cycle 5, exact while the refill is below 2^16, and the flag of a larger refill
  input  logic        refill_large,
  input  logic [16:0] refill_over_committed,
  input  logic [16:0] refill_less_charge,
  input  logic [16:0] refill_over_both,
  input  logic [16:0] refill_over_committed_less_charge,
  input  logic        shaper_refill_large,
  input  logic [17:0] shaper_refill_over,
  input  logic [17:0] shaper_refill_less_length,

  input  logic [15:0] length,
  input  logic        arrival,
  input  logic        settings,
  input  logic        drop_green,
  input  logic        drop_yellow,

  output logic [14:0] committed,
  output logic [14:0] excess,
  output logic [13:0] shaper,
  output logic [13:0] shaper_refilled,
  output logic [1:0]  color,
  output logic        passed
);

  // bursts and charge
  // they are recovered from the prepared sums beside the loop, so that they need no registers, and the
  // differences are exact modulo the sum width, also for a large refill
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] committed_burst_wide;
  logic [16:0] excess_burst_wide;
  logic [16:0] committed_burst_less_charge;
  logic [16:0] excess_burst_less_charge;
  logic [17:0] shaper_burst_less_length;
  logic [17:0] shaper_burst_wide;
  // verilator lint_on UNUSEDSIGNAL
  logic [14:0] committed_burst;
  logic [14:0] excess_burst;
  logic [13:0] shaper_burst;

  assign committed_burst_wide = refill_less_charge - refill_over_committed_less_charge;
  assign excess_burst_wide = refill_over_committed - refill_over_both;
  assign committed_burst_less_charge = refill_less_charge - refill_over_committed - 17'd1;
  assign excess_burst_less_charge = refill_over_committed_less_charge - refill_over_both - 17'd1;
  assign shaper_burst_less_length = shaper_refill_less_length - shaper_refill_over - 18'd1;
  assign shaper_burst_wide = shaper_burst_less_length + {2'd0, length};
  assign committed_burst = committed_burst_wide[14:0];
  assign excess_burst = excess_burst_wide[14:0];
  assign shaper_burst = shaper_burst_wide[13:0];

  // newest buckets
  logic [14:0] committed_in;
  logic [14:0] excess_in;
  logic [13:0] shaper_in;

  assign committed_in = chain ? chain_committed : base_committed;
  assign excess_in = chain ? chain_excess : base_excess;
  assign shaper_in = chain ? chain_shaper : base_shaper;

  // policer sums, some used for their sign only
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] committed_wide;
  logic [17:0] excess_wide;
  logic [17:0] over_committed;
  logic [17:0] less_charge;
  logic [17:0] over_both;
  logic [17:0] over_committed_less_charge;
  logic [17:0] sum_refilled;
  logic [17:0] sum_full;
  logic [17:0] sum_green;
  logic [17:0] sum_overflow;
  logic [17:0] sum_excess_full;
  logic [17:0] sum_yellow;
  logic [17:0] excess_over_burst;
  logic [17:0] excess_less_charge;
  // verilator lint_on UNUSEDSIGNAL

  assign committed_wide = {3'd0, committed_in};
  assign excess_wide = {3'd0, excess_in};
  assign over_committed = {refill_over_committed[16], refill_over_committed};
  assign less_charge = {refill_less_charge[16], refill_less_charge};
  assign over_both = {refill_over_both[16], refill_over_both};
  assign over_committed_less_charge = {refill_over_committed_less_charge[16], refill_over_committed_less_charge};
  assign sum_refilled = committed_wide + over_committed + {3'd0, committed_burst} + 18'd1;
  assign sum_full = committed_wide + over_committed;
  assign sum_green = committed_wide + less_charge;
  assign sum_overflow = excess_wide + committed_wide + over_committed + 18'd1;
  assign sum_excess_full = excess_wide + committed_wide + over_both;
  assign sum_yellow = excess_wide + committed_wide + over_committed_less_charge;
  assign excess_over_burst = excess_wide + over_both - over_committed - 18'd1;
  assign excess_less_charge = excess_wide + over_committed_less_charge - over_committed - 18'd1;

  // clamp cases and color
  // a large refill fills both buckets, because the bursts add up to less than 2^16
  logic committed_full;
  logic excess_full;
  logic green;
  logic yellow_fits;
  logic yellow;

  assign committed_full = refill_large || !sum_full[17];
  assign excess_full = committed_full ? (refill_large || !sum_excess_full[17]) : !excess_over_burst[17];
  assign green = committed_full ? !committed_burst_less_charge[16] : !sum_green[17];

  always_comb begin
    if (excess_full) begin
      yellow_fits = !excess_burst_less_charge[16];
    end else if (committed_full) begin
      yellow_fits = !sum_yellow[17];
    end else begin
      yellow_fits = !excess_less_charge[17];
    end
  end

  assign yellow = !green && yellow_fits;

  // policer results
  logic [14:0] committed_refilled;
  logic [14:0] committed_charged;
  logic [14:0] excess_refilled;
  logic [14:0] excess_charged;

  assign committed_refilled = committed_full ? committed_burst : sum_refilled[14:0];
  assign committed_charged = committed_full ? committed_burst_less_charge[14:0] : sum_green[14:0];

  always_comb begin
    if (excess_full) begin
      excess_refilled = excess_burst;
      excess_charged = excess_burst_less_charge[14:0];
    end else if (committed_full) begin
      excess_refilled = sum_overflow[14:0];
      excess_charged = sum_yellow[14:0];
    end else begin
      excess_refilled = excess_in;
      excess_charged = excess_less_charge[14:0];
    end
  end

  // shaper sums
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] shaper_wide;
  logic [17:0] shaper_sum;
  logic [17:0] shaper_sum_full;
  logic [17:0] shaper_sum_fits;
  // verilator lint_on UNUSEDSIGNAL
  logic        shaper_full;
  logic        shaper_fits;
  logic [13:0] shaper_charged;

  assign shaper_wide = {4'd0, shaper_in};
  assign shaper_sum = shaper_wide + shaper_refill_over + {4'd0, shaper_burst} + 18'd1;
  assign shaper_sum_full = shaper_wide + shaper_refill_over;
  assign shaper_sum_fits = shaper_wide + shaper_refill_less_length;

  assign shaper_full = shaper_refill_large || !shaper_sum_full[17];
  assign shaper_fits = shaper_full ? !shaper_burst_less_length[17] : !shaper_sum_fits[17];
  assign shaper_charged = shaper_full ? shaper_burst_less_length[13:0] : shaper_sum_fits[13:0];
  assign shaper_refilled = shaper_full ? shaper_burst : shaper_sum[13:0];

  // admit
  assign passed = arrival && (green ? !drop_green : (yellow && !drop_yellow));

  // outputs
  always_comb begin
    if (settings) begin
      committed = committed_burst;
      excess = excess_burst;
      shaper = shaper_burst;
    end else begin
      committed = green ? committed_charged : committed_refilled;
      excess = yellow ? excess_charged : excess_refilled;
      if (!passed) begin
        shaper = shaper_refilled;
      end else if (shaper_fits) begin
        shaper = shaper_charged;
      end else begin
        shaper = 14'd0;
      end
    end
  end

  always_comb begin
    if (green) begin
      color = 2'd0;
    end else if (yellow) begin
      color = 2'd1;
    end else begin
      color = 2'd2;
    end
  end

endmodule
