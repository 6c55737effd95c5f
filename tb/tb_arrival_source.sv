module tb_arrival_source (
  input  logic        clk,
  output logic        arr_valid,
  output logic [31:0] arr_data,
  input  logic        arr_ready
);

  typedef struct {
    logic [31:0] data;
    int          gap;
    longint      not_before;
  } arrival_t;

  arrival_t    pending[$];
  arrival_t    current;
  logic        presenting;
  logic        waiting;
  int          idle_left;
  logic        enable;
  longint      accepted;
  longint      last_accepted_at;
  longint      ready_low_cycles;

  // rate window, counted in cycles with the source presenting
  longint      window_first;
  longint      window_last;
  longint      window_accepted;

  initial begin
    arr_valid = 1'b0;
    arr_data = '0;
    presenting = 1'b0;
    waiting = 1'b0;
    idle_left = 0;
    enable = 1'b1;
    accepted = 0;
    last_accepted_at = -1;
    ready_low_cycles = 0;
    window_first = -1;
    window_last = -1;
    window_accepted = 0;
  end

  function automatic logic [31:0] pack(input int flow, input int length, input int class_id, input int port);
    logic [31:0] word;
    word[31:22] = flow[9:0];
    word[21:6] = length[15:0];
    word[5:2] = class_id[3:0];
    word[1:0] = port[1:0];
    return word;
  endfunction

  // gap is the number of idle cycles ahead of this arrival
  function automatic void send(input int flow, input int length, input int class_id, input int port, input int gap);
    arrival_t item;
    item.data = pack(flow, length, class_id, port);
    item.gap = gap;
    item.not_before = -1;
    pending.push_back(item);
  endfunction

  // taken no earlier than the edge after the given cycle
  function automatic void send_at(input int flow, input int length, input int class_id, input int port, input longint at);
    arrival_t item;
    item.data = pack(flow, length, class_id, port);
    item.gap = 0;
    item.not_before = at;
    pending.push_back(item);
  endfunction

  function automatic int outstanding();
    return pending.size() + (presenting ? 1 : 0);
  endfunction

  // everything not yet presented is dropped, as after a reset of the source
  function automatic void discard();
    pending.delete();
    waiting = 1'b0;
  endfunction

  function automatic void open_window(input longint first, input longint last);
    window_first = first;
    window_last = last;
    window_accepted = 0;
  endfunction

  always @(posedge clk) begin
    if (presenting && arr_ready) begin
      huila_tm_tb.model.arrival(current.data);
      accepted++;
      last_accepted_at = huila_tm_tb.cycle;
      if (huila_tm_tb.cycle >= window_first && huila_tm_tb.cycle < window_last) begin
        window_accepted++;
      end
      presenting = 1'b0;
    end else if (presenting) begin
      ready_low_cycles++;
    end

    if (!presenting && enable && pending.size() > 0) begin
      if (!waiting) begin
        waiting = 1'b1;
        idle_left = pending[0].gap;
      end
      if (idle_left == 0 && huila_tm_tb.cycle >= pending[0].not_before) begin
        current = pending.pop_front();
        presenting = 1'b1;
        waiting = 1'b0;
      end else if (idle_left > 0) begin
        idle_left--;
      end
    end

    arr_valid <= presenting;
    arr_data <= presenting ? current.data : 32'h0;
  end

endmodule
