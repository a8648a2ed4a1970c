// Rotating-priority pick of one request, starting after the last grant
module pbuf_bm_rotate #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] requests,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] first_after;
  logic [WIDTH-1:0] first_any;
  logic seen;
  logic found_after;
  logic found_any;

  always_comb begin
    seen = 1'b0;
    for (int k = 0; k < WIDTH; k++) begin
      after_last[k] = seen;
      seen = seen | last[k];
    end
  end

  always_comb begin
    found_after = 1'b0;
    found_any = 1'b0;
    for (int k = 0; k < WIDTH; k++) begin
      first_after[k] = requests[k] & after_last[k] & !found_after;
      found_after = found_after | (requests[k] & after_last[k]);
      first_any[k] = requests[k] & !found_any;
      found_any = found_any | requests[k];
    end
  end

  assign pick = found_after ? first_after : first_any;

endmodule
