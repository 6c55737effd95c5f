module tm_flow_sched_regs
#(
  parameter int ENTRIES = 36
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    scfg_valid,
  input  logic                    scfg_write,
  input  logic [10:0]             scfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             scfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    scfg_done,
  output logic                    scfg_error,
  output logic [31:0]             scfg_rdata,

  input  logic [3:0][17:0]        vtime,
  input  logic [15:0]             stray,
  input  logic [15:0]             mismatch,
  input  logic [10:0]             owed_count,
  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0][9:0] entry_flow,

  // window read through a free read port, and the word at the macro output
  // two cycles later
  output logic                    window_valid,
  output logic [9:0]              window_flow,
  input  logic                    window_grant,
  input  logic [63:0]             window_word,

  output logic                    busy
);

  localparam logic [10:0] STRAY = 11'h010;
  localparam logic [10:0] MISMATCH = 11'h014;
  localparam logic [10:0] OCCUPANCY = 11'h018;
  localparam logic [10:0] WORD_SELECT = 11'h020;
  localparam logic [10:0] WORD_LOW = 11'h024;
  localparam logic [10:0] WORD_HIGH = 11'h028;
  localparam logic [10:0] WORD_STATE = 11'h02C;

  logic [9:0]  select_q;
  logic        taken_q;
  logic        asking_q;
  logic        window_q;
  logic        high_q;
  logic [2:1]  wait_q;
  logic        accept;
  logic        window_access;

  assign accept = scfg_valid && !taken_q && !asking_q && !window_q && wait_q == 2'b00;
  assign window_access = !scfg_write && (scfg_addr == WORD_LOW || scfg_addr == WORD_HIGH);

  // decode of the accesses that complete in the next cycle
  logic        in_flight;
  logic [5:0]  used;
  logic        in_flight_q;
  logic [5:0]  used_q;
  logic [31:0] value;
  logic        error;

  // The ring counts and the selected flow's match are registered, so that
  // the reply to the arrival path's data register is a mux of flops. A read
  // sees the rings as they stood in the cycle it was taken. The valid bits of
  // each port's ring fill from its first entry, so each ring's count is
  // encoded from where they end, and the four counts are added.
  localparam int RING_ENTRIES = ENTRIES / 4;

  logic [3:0][5:0] ring_used;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      ring_used[p] = '0;
      for (int i = 0; i < RING_ENTRIES; i++) begin
        if (entry_valid[RING_ENTRIES * p + i]) begin
          ring_used[p] = 6'(i + 1);
        end
      end
    end
  end

  always_comb begin
    in_flight = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_flow[i] == select_q) begin
        in_flight = 1'b1;
      end
    end
    used = (ring_used[0] + ring_used[1]) + (ring_used[2] + ring_used[3]);
  end

  always_ff @(posedge clk) begin
    in_flight_q <= in_flight;
    used_q <= used;
  end

  always_comb begin
    value = 32'd0;
    error = 1'b0;
    case (scfg_addr)
      11'h000, 11'h004, 11'h008, 11'h00C: begin
        value = {14'd0, vtime[scfg_addr[3:2]]};
        error = scfg_write;
      end
      STRAY: begin
        value = {16'd0, stray};
        error = scfg_write;
      end
      MISMATCH: begin
        value = {16'd0, mismatch};
        error = scfg_write;
      end
      OCCUPANCY: begin
        value = {5'd0, owed_count, 10'd0, used_q};
        error = scfg_write;
      end
      WORD_SELECT: begin
        value = {22'd0, select_q};
      end
      WORD_LOW, WORD_HIGH: begin
        error = scfg_write;
      end
      WORD_STATE: begin
        value = {31'd0, in_flight_q};
        error = scfg_write;
      end
      default: begin
        error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (accept && scfg_write && scfg_addr == WORD_SELECT) begin
      select_q <= scfg_wdata[9:0];
    end
  end

  // an access in progress completes across a flush
  // A window read asks for its read one cycle after it is taken, so that it
  // completes when the word stands at the macro output, as late as the other
  // accesses complete after theirs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      asking_q <= 1'b0;
      window_q <= 1'b0;
      wait_q <= '0;
    end else begin
      taken_q <= accept && !window_access;
      asking_q <= accept && window_access;
      if (asking_q) begin
        window_q <= 1'b1;
      end else if (window_grant) begin
        window_q <= 1'b0;
      end
      wait_q <= {wait_q[1], window_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      high_q <= scfg_addr == WORD_HIGH;
    end
  end

  // the reply goes straight to the arrival path's data register, which takes
  // it with scfg_done, and the access's address is held until then
  always_comb begin
    scfg_done = taken_q || wait_q[2];
    scfg_error = taken_q && error;
    if (wait_q[2]) begin
      scfg_rdata = high_q ? window_word[63:32] : window_word[31:0];
    end else begin
      scfg_rdata = error ? 32'd0 : value;
    end
  end

  assign window_valid = window_q;
  assign window_flow = select_q;
  assign busy = scfg_valid || taken_q || asking_q || window_q || wait_q != 2'b00;

endmodule
