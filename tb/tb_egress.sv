module tb_egress #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        dep_valid,
  output logic        dep_ready,
  input  logic [9:0]  dep_flow,
  input  logic [15:0] dep_length,
  output logic        hl_valid,
  input  logic        hl_ready,
  output logic [9:0]  hl_flow,
  output logic [15:0] hl_length
);

  typedef struct {
    int     flow;
    longint due;
    int     length;
    logic   known;
    logic   stray;
  } owed_t;

  typedef struct {
    int     flow;
    int     length;
    longint at;
  } departure_t;

  owed_t       owed[$];
  departure_t  log[$];
  logic        record;
  owed_t       current;
  logic        presenting;
  logic        ready_next;
  longint      departures;
  longint      returns;
  longint      window_departures;
  longint      stray_taken_at;
  longint      last_return_at;
  logic        present_on_arrival;
  int          ready_phase;
  logic        waiting;
  logic [9:0]  waiting_flow;
  logic [15:0] waiting_length;

  initial begin
    dep_ready = 1'b0;
    hl_valid = 1'b0;
    hl_flow = '0;
    hl_length = '0;
    presenting = 1'b0;
    record = 1'b0;
    departures = 0;
    returns = 0;
    window_departures = 0;
    stray_taken_at = -1;
    last_return_at = -1;
    present_on_arrival = 1'b0;
    ready_phase = 0;
    waiting = 1'b0;
    waiting_flow = '0;
    waiting_length = '0;
  end

  // owed returns are forgotten, and one on offer is withdrawn at the next edge
  function automatic void forget();
    owed.delete();
    presenting = 1'b0;
  endfunction

  // A return that answers no departure, as one owed from before a reset,
  // or one naming the wrong flow when offered ahead of the owed ones.
  function automatic void inject_stray(input int flow, input int length, input logic ahead);
    owed_t item;
    item.flow = flow;
    item.due = huila_tm_tb.cycle;
    item.length = length;
    item.known = 1'b1;
    item.stray = 1'b1;
    if (ahead) begin
      owed.push_front(item);
    end else begin
      owed.push_back(item);
    end
  endfunction

  // the oldest owed return names another flow, and no right one follows
  function automatic void misname_oldest(input int flow);
    owed[0].flow = flow;
    owed[0].stray = 1'b1;
  endfunction

  // the oldest owed return is offered no earlier than the given cycle
  function automatic void delay_oldest(input longint due);
    owed[0].due = due;
  endfunction

  function automatic int owed_count();
    return owed.size() + (presenting ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    longint now;
    int     mode;
    now = huila_tm_tb.cycle;

    // departure taken
    if (dep_valid && dep_ready && huila_tm_tb.monitors_on) begin
      owed_t item;
      huila_tm_tb.buffer.depart(PORT, int'(dep_flow), int'(dep_length));
      departures++;
      if (now >= huila_tm_tb.window_first && now < huila_tm_tb.window_last) begin
        window_departures++;
      end
      if (record) begin
        departure_t entry;
        entry.flow = int'(dep_flow);
        entry.length = int'(dep_length);
        entry.at = now;
        log.push_back(entry);
      end
      item.flow = int'(dep_flow);
      item.stray = 1'b0;
      item.due = now + huila_tm_tb.return_latency[PORT];
      item.known = !huila_tm_tb.snapshot_at_return[PORT];
      item.length = item.known ? int'(huila_tm_tb.buffer.head(int'(dep_flow))) : 0;
      owed.push_back(item);
    end
    if (dep_valid && huila_tm_tb.quiet_departures) begin
      huila_tm_tb.fail($sformatf("port %0d offers a departure while departures must be held", PORT));
    end

    // a departure offered stays offered, unchanged, until it is taken
    if (waiting && huila_tm_tb.monitors_on && (!dep_valid || dep_flow != waiting_flow || dep_length != waiting_length)) begin
      huila_tm_tb.fail($sformatf("port %0d withdrew or changed departure of flow %0d before it was taken", PORT, waiting_flow));
    end
    waiting = dep_valid && !dep_ready && huila_tm_tb.monitors_on;
    waiting_flow = dep_flow;
    waiting_length = dep_length;

    // head-length return taken
    if (presenting && hl_ready && huila_tm_tb.monitors_on) begin
      if (!current.stray) begin
        huila_tm_tb.buffer.return_taken(current.flow);
      end else begin
        stray_taken_at = now;
      end
      returns++;
      last_return_at = now;
      presenting = 1'b0;
    end

    // next return, in departure order
    // with present_on_arrival, at the edge that takes the next arrival
    if (!presenting && owed.size() > 0 && owed[0].due <= now && !huila_tm_tb.hold_returns[PORT] &&
        (!present_on_arrival || (huila_tm_tb.arr_valid && huila_tm_tb.arr_ready))) begin
      present_on_arrival = 1'b0;
      current = owed.pop_front();
      if (!current.known) begin
        current.length = int'(huila_tm_tb.buffer.head(current.flow));
        current.known = 1'b1;
      end
      presenting = 1'b1;
    end
    hl_valid <= presenting;
    hl_flow <= presenting ? current.flow[9:0] : 10'h0;
    hl_length <= presenting ? current.length[15:0] : 16'h0;

    // departure ready pattern
    mode = huila_tm_tb.ready_mode[PORT];
    ready_phase++;
    case (mode)
      0: ready_next = 1'b1;
      1: ready_next = ready_phase[0];
      2: ready_next = ($urandom_range(99) < huila_tm_tb.ready_percent[PORT]);
      4: ready_next = ready_phase % 8 == 0;
      default: ready_next = 1'b0;
    endcase
    dep_ready <= ready_next;
  end

endmodule
