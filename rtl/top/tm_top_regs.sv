module tm_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // request from the APB domain
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic        apb_rst_n,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        error,

  // flow partition registers
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata,

  // status and control
  input  logic        open,
  input  logic        forward_open,
  input  logic [15:0] status,
  output logic        stop_arrivals,
  output logic        hold_departures,
  output logic        bist_start,
  input  logic [15:0] bist_cycles,
  input  logic [35:0] bist_fail,

  // counted events
  input  logic        arrival,
  input  logic [2:0]  departures,
  input  logic [2:0]  head_returns,
  input  logic [2:0]  stray_returns
);

  localparam logic [31:0] IDENT = 32'h4854_0100;

  // crossing inputs
  logic req_sync;
  logic apb_rst_sync_n;

  tm_sync2 #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({apb_req, apb_rst_n}),
    .sync_out ({req_sync, apb_rst_sync_n})
  );

  logic requested;

  assign requested = req_sync && apb_rst_sync_n;

  // access state
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    FORWARD,
    ANSWER
  } state_t;

  state_t      state_q;
  logic        armed_q;
  logic        abandoned_q;
  logic        aligned;
  logic        local_hit;
  logic        forward_hit;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        refused;
  logic        lost;

  assign aligned = cfg_addr[1:0] == 2'b00;
  assign local_hit = aligned && cfg_addr[15:8] == 8'h00;
  assign forward_hit = aligned && cfg_addr[15:12] == 4'h0 && cfg_addr[11:8] != 4'h0;
  assign refused = !(local_hit || (forward_hit && forward_open));
  assign lost = abandoned_q || !requested;

  // the request fields are stable while req is high, so they are captured here without synchronizers
  always_ff @(posedge clk) begin
    if (state_q == IDLE && requested) begin
      cfg_write <= apb_write;
      cfg_addr <= apb_addr;
      cfg_wdata <= apb_wdata;
    end
  end

  // a request already up when the core reset ends is left to the APB side, which abandons it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!requested) begin
      armed_q <= 1'b1;
    end
  end

  // a request that falls before its answer was lost to an APB reset, and is not acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n || state_q == IDLE) begin
      abandoned_q <= 1'b0;
    end else if (!requested) begin
      abandoned_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (requested && armed_q && open) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (lost) begin
            state_q <= IDLE;
          end else if (refused || local_hit) begin
            ack <= 1'b1;
            state_q <= ANSWER;
          end else begin
            cfg_valid <= 1'b1;
            state_q <= FORWARD;
          end
        end
        FORWARD: begin
          if (cfg_done) begin
            cfg_valid <= 1'b0;
            if (lost) begin
              state_q <= IDLE;
            end else begin
              ack <= 1'b1;
              state_q <= ANSWER;
            end
          end
        end
        default: begin
          if (!requested) begin
            ack <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // the answer has no reset, so one still being taken across a core reset stays intact
  always_ff @(posedge clk) begin
    if (state_q == DECODE && refused) begin
      rdata <= '0;
      error <= 1'b1;
    end else if (state_q == DECODE) begin
      rdata <= local_rdata;
      error <= local_error;
    end else if (state_q == FORWARD && cfg_done) begin
      rdata <= cfg_error ? 32'd0 : cfg_rdata;
      error <= cfg_error;
    end
  end

  // register file
  logic        stop_q;
  logic        hold_q;
  logic [31:0] arrivals_q;
  logic [31:0] departures_q;
  logic [31:0] returns_q;
  logic [15:0] strays_q;
  logic [16:0] stray_sum;
  logic [5:0]  word;
  logic        write_access;

  assign word = cfg_addr[7:2];
  assign write_access = state_q == DECODE && !lost && local_hit && cfg_write && !local_error;

  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (word)
      6'h00: begin
        local_rdata = IDENT;
        local_error = cfg_write;
      end
      6'h01: begin
        local_rdata = {16'd0, status};
        local_error = cfg_write;
      end
      6'h02: begin
        local_rdata = {30'd0, hold_q, stop_q};
      end
      6'h04: begin
        local_rdata = {31'd0, status[1]};
      end
      6'h05: begin
        local_rdata = {16'd0, bist_cycles};
        local_error = cfg_write;
      end
      6'h06: begin
        local_rdata = bist_fail[31:0];
        local_error = cfg_write;
      end
      6'h07: begin
        local_rdata = {28'd0, bist_fail[35:32]};
        local_error = cfg_write;
      end
      6'h08: begin
        local_rdata = arrivals_q;
      end
      6'h09: begin
        local_rdata = departures_q;
      end
      6'h0A: begin
        local_rdata = returns_q;
      end
      6'h0B: begin
        local_rdata = {16'd0, strays_q};
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      hold_q <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_access && word == 6'h04 && cfg_wdata[0];
      if (write_access && word == 6'h02) begin
        stop_q <= cfg_wdata[0];
        hold_q <= cfg_wdata[1];
      end
    end
  end

  assign stop_arrivals = stop_q;
  assign hold_departures = hold_q;

  // event counters, cleared by a write of any value
  always_ff @(posedge clk) begin
    if (!rst_n || (write_access && word == 6'h08)) begin
      arrivals_q <= '0;
    end else if (arrival) begin
      arrivals_q <= arrivals_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_access && word == 6'h09)) begin
      departures_q <= '0;
    end else begin
      departures_q <= departures_q + 32'(departures);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (write_access && word == 6'h0A)) begin
      returns_q <= '0;
    end else begin
      returns_q <= returns_q + 32'(head_returns);
    end
  end

  assign stray_sum = {1'b0, strays_q} + 17'(stray_returns);

  always_ff @(posedge clk) begin
    if (!rst_n || (write_access && word == 6'h0B)) begin
      strays_q <= '0;
    end else begin
      strays_q <= stray_sum[16] ? 16'hFFFF : stray_sum[15:0];
    end
  end

endmodule
