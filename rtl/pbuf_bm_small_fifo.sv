// Two-entry queue behind a registered ready
//
// room is high when an entry given ready in this cycle still finds a place even if nothing
// leaves in the next cycle, so the ready register for the next cycle can be set from it.
module pbuf_bm_small_fifo #(
  parameter int WIDTH = 8
) (
  input  logic clock,
  input  logic reset,

  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic              granted,
  output logic              room,

  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  input  logic              pop
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0] count;
  logic [1:0] count_after_pop;

  assign head_valid = count != 2'd0;
  assign head_data = entry[0];
  assign count_after_pop = count - 2'(pop);
  assign room = count_after_pop + 2'(granted) <= 2'd1;

  always_ff @(posedge clock) begin
    if (reset)
      count <= 2'd0;
    else
      count <= count_after_pop + 2'(push);
  end

  always_ff @(posedge clock) begin
    if (pop && count == 2'd2)
      entry[0] <= entry[1];
    if (push)
      entry[count_after_pop[0]] <= push_data;
  end

  pop_when_empty: assert property (@(posedge clock) disable iff (reset !== 1'b0) pop |-> head_valid);

  push_when_full: assert property (@(posedge clock) disable iff (reset !== 1'b0) push |-> count_after_pop != 2'd2);

endmodule
