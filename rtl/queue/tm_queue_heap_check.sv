module tm_queue_heap_check (
  input  logic       valid,
  input  logic       insert,
  input  logic [3:0] node,
  input  logic [6:1] slot_valid,
  input  logic [6:1] slot_insert,
  input  logic [3:0] slot_node [6:1],
  output logic       block
);

  // an operation may enter the SRAM levels k cycles behind one that shares its level-5 node only
  // at k = 4 or k >= 7 behind a sift-down and at k = 1 or k >= 4 behind an insert
  logic [6:1] unsafe;

  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      if (!slot_valid[k] || slot_node[k] != node) begin
        unsafe[k] = 1'b0;
      end else if (slot_insert[k]) begin
        unsafe[k] = k == 2 || k == 3;
      end else begin
        unsafe[k] = k != 4;
      end
    end
  end

  // an insert three cycles behind a sift-down would write the same SRAM in one cycle
  assign block = valid && ((|unsafe) || (insert && slot_valid[3] && !slot_insert[3]));

endmodule
