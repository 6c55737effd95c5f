module tm_top_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request, held while req is high
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  // answer from the core domain, stable while ack is high
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic        core_open
);

  // crossing inputs
  logic ack_sync;
  logic open_sync;

  tm_sync2 #(
    .WIDTH (2)
  ) u_sync (
    .clk      (apb_clk),
    .async_in ({core_ack, core_open}),
    .sync_out ({ack_sync, open_sync})
  );

  // handshake state
  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t state_q;
  logic   pready_q;
  logic   pslverr_q;
  logic   start;

  // a transfer starts in its access phase, and the cycle in which it completes starts nothing
  assign start = apb_psel && apb_penable && !pready_q;

  // a request in flight at a core reset is abandoned once the core is seen closed, because the core never answers a request that was up when its reset ended
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state_q <= WAIT_RELEASE;
      req <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start && !open_sync) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (start) begin
            req <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            req <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= core_error;
            state_q <= WAIT_RELEASE;
          end else if (!open_sync) begin
            req <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            state_q <= WAIT_RELEASE;
          end
        end
        default: begin
          if (start && !open_sync) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (!ack_sync && open_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // no transfer completes in the first cycle of an asynchronous APB reset
  assign apb_pready = pready_q && apb_rst_n;
  assign apb_pslverr = pslverr_q;

  // request fields
  always_ff @(posedge apb_clk) begin
    if (start && state_q == IDLE) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // read data
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (state_q == WAIT_ACK && ack_sync) begin
      apb_prdata <= core_rdata;
    end else if (start && state_q != WAIT_ACK) begin
      apb_prdata <= '0;
    end
  end

endmodule
