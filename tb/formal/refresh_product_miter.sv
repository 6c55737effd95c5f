module refresh_product_miter (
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
  input  logic             entry_valid,
  input  logic             entry_read,
  input  logic [9:0]       entry_flow,
  input  logic [2:0]       entry_bank,
  input  logic [4:0]       pipe_valid,
  input  logic [4:0][9:0]  pipe_flow,
  input  logic             writeback_valid,
  input  logic [2:0]       writeback_bank,
  input  logic [6:0]       address,
  input  logic [63:0]      word,
  input  logic             handover_taken
);

  logic        read_valid [2];
  logic        write_valid [2];
  logic [2:0]  bank [2];
  logic [6:0]  next_address [2];
  logic        load [2];
  logic [63:0] load_word [2];
  logic        handover_valid [2];
  logic [9:0]  handover_flow [2];
  logic [37:0] probe [2];

  tm_flow_meter_refresh_probed u_real (
    .clk, .rst_n, .clearing, .paused, .stamp, .policer_rate, .policer_exponent, .committed_burst,
    .excess_burst, .shaper_rate, .shaper_exponent, .shaper_burst, .entry_valid, .entry_read, .entry_flow,
    .entry_bank, .pipe_valid, .pipe_flow, .writeback_valid, .writeback_bank,
    .read_valid (read_valid[0]), .write_valid (write_valid[0]), .bank (bank[0]), .address,
    .next_address (next_address[0]), .word, .load (load[0]), .load_word (load_word[0]),
    .handover_valid (handover_valid[0]), .handover_flow (handover_flow[0]), .handover_taken, .probe (probe[0])
  );

  tm_flow_meter_refresh_mutant u_mutant (
    .clk, .rst_n, .clearing, .paused, .stamp, .policer_rate, .policer_exponent, .committed_burst,
    .excess_burst, .shaper_rate, .shaper_exponent, .shaper_burst, .entry_valid, .entry_read, .entry_flow,
    .entry_bank, .pipe_valid, .pipe_flow, .writeback_valid, .writeback_bank,
    .read_valid (read_valid[1]), .write_valid (write_valid[1]), .bank (bank[1]), .address,
    .next_address (next_address[1]), .word, .load (load[1]), .load_word (load_word[1]),
    .handover_valid (handover_valid[1]), .handover_flow (handover_flow[1]), .handover_taken, .probe (probe[1])
  );

  // both copies leave reset together
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (read_valid[0] == read_valid[1]);
      assert (write_valid[0] == write_valid[1]);
      assert (bank[0] == bank[1]);
      assert (next_address[0] == next_address[1]);
      assert (load[0] == load[1]);
      assert (load_word[0] == load_word[1]);
      assert (handover_valid[0] == handover_valid[1]);
      assert (handover_flow[0] == handover_flow[1]);
    end
  end

  // the control state is equal, and the sums differ only by the 0x20 of a
  // saturated product, in a range where every clamp then takes its burst
  logic [3:0]  state;
  logic [18:0] sum_real;
  logic [18:0] sum_mutant;
  logic        shifted;

  assign state = probe[0][37:34];
  assign sum_real = probe[0][18:0];
  assign sum_mutant = probe[1][18:0];
  assign shifted = sum_mutant == sum_real + 19'h20;

  always_comb begin
    if (started) begin
      assert (probe[0][37:27] == probe[1][37:27]);
      // the stamp register has no reset and is loaded in LOAD, so it is
      // compared only in the multiply to clamp states (codes 4 to 11)
      if (state >= 4'd4 && state <= 4'd11) begin
        assert (probe[0][26:19] == probe[1][26:19]);
      end
      case (state)
        4'd4, 4'd5, 4'd9, 4'd10: assert (sum_real == sum_mutant || (sum_real == 19'h10000 && sum_mutant == 19'h10020));
        4'd6: assert (sum_real == sum_mutant || (shifted && sum_real >= 19'h10000 && sum_real <= 19'h17FFF));
        4'd7: assert (sum_real == sum_mutant || (shifted && sum_real >= 19'h08001 && sum_real <= 19'h17FFF));
        4'd8: assert (sum_real == sum_mutant || (shifted && sum_real >= 19'h08001 && sum_real <= 19'h1FFFE));
        4'd11: assert (sum_real == sum_mutant || (shifted && sum_real >= 19'h10000 && sum_real <= 19'h13FFF));
        default: begin
        end
      endcase
    end
  end

endmodule
