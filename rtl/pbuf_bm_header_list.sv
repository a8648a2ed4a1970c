// Header free list: a bitmap of free header entries and one spare entry ready for the next store
//
// The spare is refilled in the cycle it is used, from the bitmap or, when the bitmap is empty,
// directly from the entry returned in that cycle. The free count includes the spare, and a count
// of at least one therefore means that the spare is valid.
module pbuf_bm_header_list
  import pbuf_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic                 allocate,
  input  logic                 returned_valid,
  input  logic [HEADER_W-1:0]  returned_header,

  output logic [HEADER_W-1:0]  spare_header,
  output logic [HEADER_W:0]    free_count_next
);

  logic spare_valid;
  logic [NUM_HEADERS-1:0] free_map;
  logic found;
  logic [NUM_HEADERS-1:0] first;
  logic [HEADER_W-1:0] first_index;
  logic refill;
  logic from_map;
  logic bypass;
  logic [NUM_HEADERS-1:0] taken;
  logic [NUM_HEADERS-1:0] given_back;
  logic [HEADER_W:0] free_count;

  pbuf_bm_find_first #(
    .GROUPS (NUM_HEADERS / 32)
  ) u_find (
    .bits  (free_map),
    .found (found),
    .first (first),
    .index (first_index)
  );

  assign refill = !spare_valid || allocate;
  assign from_map = refill && found;
  assign bypass = refill && !found && returned_valid;
  assign taken = from_map ? first : '0;
  assign given_back = (returned_valid && !bypass) ? NUM_HEADERS'(1) << returned_header : '0;
  assign free_count_next = free_count - (HEADER_W+1)'(allocate) + (HEADER_W+1)'(returned_valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      spare_valid <= 1'b0;
      free_map <= '1;
      free_count <= (HEADER_W+1)'(NUM_HEADERS);
    end else begin
      spare_valid <= !refill || found || returned_valid;
      free_map <= (free_map & ~taken) | given_back;
      free_count <= free_count_next;
    end
  end

  always_ff @(posedge clock) begin
    if (from_map)
      spare_header <= first_index;
    else if (bypass)
      spare_header <= returned_header;
  end

  allocate_without_spare: assert property (@(posedge clock) disable iff (reset !== 1'b0) allocate |-> spare_valid);

  return_of_free_header: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    returned_valid |-> !free_map[returned_header] && !(spare_valid && spare_header == returned_header));

endmodule
