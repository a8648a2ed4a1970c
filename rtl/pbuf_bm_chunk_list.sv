// Chunk free list: a bitmap of free chunks and one offered chunk per ingress channel
//
// Each cycle the lowest free chunk goes to one ingress whose offer is empty, by rotating
// priority, so an offer taken in cycle t is empty in t+1 and can be renewed for t+2. Freed chunks
// come back from one ingress and one egress register per cycle.
module pbuf_bm_chunk_list
  import pbuf_pkg::*;
(
  input  logic clock,
  input  logic reset,

  output logic [NUM_CHANNELS-1:0]               chunk_valid,
  output logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]  chunk_id,
  input  logic [NUM_CHANNELS-1:0]               chunk_take,

  input  logic [1:0]                            free_valid,
  input  logic [1:0][CHUNK_W-1:0]               free_chunk
);

  logic [NUM_CHUNKS-1:0] free_map;
  logic found;
  logic [NUM_CHUNKS-1:0] first;
  logic [CHUNK_W-1:0] first_index;
  logic [NUM_CHANNELS-1:0] refill;
  logic [NUM_CHANNELS-1:0] last_refill;
  logic [NUM_CHUNKS-1:0] taken;
  logic [NUM_CHUNKS-1:0] returned;

  pbuf_bm_find_first #(
    .GROUPS (NUM_BANKS)
  ) u_find (
    .bits  (free_map),
    .found (found),
    .first (first),
    .index (first_index)
  );

  pbuf_bm_rotate #(
    .WIDTH (NUM_CHANNELS)
  ) u_rotate (
    .requests (found ? ~chunk_valid : '0),
    .last     (last_refill),
    .pick     (refill)
  );

  // Bitmap
  always_comb begin
    taken = |refill ? first : '0;
    returned = '0;
    for (int k = 0; k < 2; k++)
      returned = returned | (free_valid[k] ? NUM_CHUNKS'(1) << free_chunk[k] : '0);
  end

  always_ff @(posedge clock) begin
    if (reset)
      free_map <= '1;
    else
      free_map <= (free_map & ~taken) | returned;
  end

  // Offers
  always_ff @(posedge clock) begin
    if (reset) begin
      chunk_valid <= '0;
      last_refill <= NUM_CHANNELS'(1) << (NUM_CHANNELS - 1);
    end else begin
      chunk_valid <= refill | (chunk_valid & ~chunk_take);
      if (|refill)
        last_refill <= refill;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < NUM_CHANNELS; i++)
      if (refill[i])
        chunk_id[i] <= first_index;
  end

  // Takes and frees that would lose or duplicate a chunk
  logic [1:0] free_of_offer;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      free_of_offer[k] = 1'b0;
      for (int i = 0; i < NUM_CHANNELS; i++)
        free_of_offer[k] = free_of_offer[k] | (chunk_valid[i] && chunk_id[i] == free_chunk[k]);
    end
  end

  take_without_offer: assert property (@(posedge clock) disable iff (reset !== 1'b0) (chunk_take & ~chunk_valid) == '0);

  for (genvar k = 0; k < 2; k++) begin : gen_free_check
    free_of_free_chunk: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      free_valid[k] |-> !free_map[free_chunk[k]] && !free_of_offer[k]);
  end

  same_chunk_freed_twice: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    &free_valid |-> free_chunk[0] != free_chunk[1]);

endmodule
