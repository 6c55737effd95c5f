module tb_packet_buffer;

  localparam int FLOWS = 1024;

  // A flow's port and class are those of the packet that made it backlogged.
  // A zero return's close has no latest cycle, so the first packet after it
  // may still join the old busy period and depart on the old port. The old
  // port stays acceptable for that packet until its departure or a drain,
  // after which every close has been taken.
  int unsigned lengths[FLOWS][$];
  longint      linked_at[FLOWS][$];
  int          classes[FLOWS][$];
  logic        busy[FLOWS];
  int          port_of[FLOWS];
  int          alternate_port[FLOWS];
  int          class_of[FLOWS];
  int          in_flight[FLOWS];
  logic        close_open[FLOWS];

  longint      admitted;
  longint      departed;
  longint      returned;
  longint      port_mismatches;
  longint      class_mismatches;
  longint      departures_of_flow[FLOWS];

  // flows whose head packet the block may look up, by class
  int          lookable[16];
  int          counted_class[FLOWS];

  initial begin
    clear();
    admitted = 0;
    departed = 0;
    returned = 0;
    port_mismatches = 0;
    class_mismatches = 0;
  end

  // all scheduling state is gone after a core reset or a BIST run
  function automatic void clear();
    for (int f = 0; f < FLOWS; f++) begin
      lengths[f].delete();
      linked_at[f].delete();
      classes[f].delete();
      counted_class[f] = -1;
      busy[f] = 1'b0;
      port_of[f] = 0;
      alternate_port[f] = -1;
      class_of[f] = 0;
      in_flight[f] = 0;
      close_open[f] = 1'b0;
      departures_of_flow[f] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      lookable[c] = 0;
    end
  endfunction

  function automatic void recount(input int flow);
    int class_now;
    class_now = -1;
    if (busy[flow] && in_flight[flow] == 0 && lengths[flow].size() > 0) begin
      class_now = class_of[flow];
    end
    if (counted_class[flow] >= 0) begin
      lookable[counted_class[flow]]--;
    end
    if (class_now >= 0) begin
      lookable[class_now]++;
    end
    counted_class[flow] = class_now;
  endfunction

  // class under which the block counts a passed packet of this flow
  function automatic int record_class(input int flow, input int class_id);
    return busy[flow] ? class_of[flow] : class_id;
  endfunction

  function automatic int backlog(input int flow);
    return lengths[flow].size();
  endfunction

  function automatic longint held();
    longint total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) begin
      total += lengths[f].size();
    end
    return total;
  endfunction

  function automatic int busy_flows_on(input int port);
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (busy[f] && port_of[f] == port) begin
        count++;
      end
    end
    return count;
  endfunction

  // passed packet, seen at the verdict pins in cycle now
  function automatic void link(input int flow, input int length, input int port, input int class_id);
    longint now;
    now = huila_tm_tb.cycle;
    lengths[flow].push_back(length);
    linked_at[flow].push_back(now + 1);
    admitted++;
    if (!busy[flow]) begin
      alternate_port[flow] = -1;
      if (close_open[flow] && port_of[flow] != port) begin
        alternate_port[flow] = port_of[flow];
      end
      close_open[flow] = 1'b0;
      busy[flow] = 1'b1;
      port_of[flow] = port;
      class_of[flow] = class_id;
    end else begin
      if (port != port_of[flow]) begin
        port_mismatches++;
      end
      if (class_id != class_of[flow]) begin
        class_mismatches++;
      end
    end
    classes[flow].push_back(class_of[flow]);
    recount(flow);
  endfunction

  // next head length as the packet buffer knows it now
  function automatic int unsigned head(input int flow);
    longint now;
    now = huila_tm_tb.cycle;
    if (lengths[flow].size() > 0 && linked_at[flow][0] <= now) begin
      return lengths[flow][0];
    end
    return 0;
  endfunction

  function automatic void depart(input int port, input int flow, input int length);
    departed++;
    departures_of_flow[flow]++;
    if (lengths[flow].size() == 0) begin
      huila_tm_tb.fail($sformatf("port %0d departs flow %0d (length %0d), which has no packet", port, flow, length));
      return;
    end
    if (lengths[flow][0] != length) begin
      huila_tm_tb.fail($sformatf("port %0d departs flow %0d with length %0d, head packet is %0d", port, flow, length, lengths[flow][0]));
    end
    if (port != port_of[flow]) begin
      if (port == alternate_port[flow]) begin
        port_of[flow] = port;
        port_mismatches++;
      end else begin
        huila_tm_tb.fail($sformatf("flow %0d departs on port %0d, expected port %0d", flow, port, port_of[flow]));
      end
    end
    alternate_port[flow] = -1;
    if (in_flight[flow] != 0) begin
      huila_tm_tb.fail($sformatf("flow %0d departs again before its head-length return", flow));
    end
    void'(lengths[flow].pop_front());
    void'(linked_at[flow].pop_front());
    huila_tm_tb.model.departed(classes[flow].pop_front());
    in_flight[flow]++;
    recount(flow);
  endfunction

  // head-length return accepted by the block
  function automatic void return_taken(input int flow);
    returned++;
    if (in_flight[flow] > 0) begin
      in_flight[flow]--;
    end
    if (in_flight[flow] == 0 && lengths[flow].size() == 0) begin
      busy[flow] = 1'b0;
      close_open[flow] = 1'b1;
    end
    recount(flow);
  endfunction

  // conservation once traffic has stopped and every return is in
  function automatic void check_drained();
    int stranded;
    stranded = 0;
    for (int f = 0; f < FLOWS; f++) begin
      close_open[f] = 1'b0;
      if (lengths[f].size() > 0 || in_flight[f] > 0) begin
        if (stranded < 8) begin
          huila_tm_tb.fail($sformatf("flow %0d still holds %0d packets (%0d in flight) after the drain", f, lengths[f].size(), in_flight[f]));
        end
        stranded++;
      end
    end
    if (stranded > 0) begin
      huila_tm_tb.fail($sformatf("%0d flows stranded, %0d admitted, %0d departed", stranded, admitted, departed));
    end
  endfunction

endmodule
