// Grants of one kind of credit, held within the buffer's size over all channels
//
// Each channel and class requests while its own count is below its allotment. The counts of all
// channels are added in two registered steps, together with the grants of the cycle before, so
// the free space seen here is never more than the space that no credit stands for. With room for
// every request, every request is granted; with room for fewer, one request a cycle is granted in
// rotating order; with none, nothing.
module pbuf_bm_credit_limit
  import pbuf_pkg::*;
#(
  parameter int COUNT_W = 9,
  parameter int LIMIT = NUM_CHUNKS
) (
  input  logic clock,
  input  logic reset,

  input  logic [NUM_CHANNELS-1:0][2:0][COUNT_W-1:0] outstanding,
  input  logic [NUM_CHANNELS-1:0][2:0]              granted,
  input  logic [NUM_CHANNELS-1:0][2:0]              requests,
  output logic [NUM_CHANNELS-1:0][2:0]              grants
);

  localparam int REQUESTERS = 3 * NUM_CHANNELS;
  localparam int SUM_W = COUNT_W + 2;
  localparam int TOTAL_W = COUNT_W + 4;

  logic [NUM_CHANNELS-1:0][SUM_W-1:0] channel_sum;
  logic [TOTAL_W-1:0] granted_count;
  logic [TOTAL_W-1:0] total;
  logic room_one;
  logic room_two;
  logic room_after_wide;
  logic room_wide;
  logic wide_last;
  logic one_fits;
  logic [REQUESTERS-1:0] requests_seen;
  logic [REQUESTERS-1:0] pick_next;
  logic [REQUESTERS-1:0] pick;
  logic [REQUESTERS-1:0] last_pick;
  logic [REQUESTERS-1:0] last_next;
  logic pick_used;

  // Sum of each channel's classes
  always_ff @(posedge clock) begin
    if (reset) begin
      channel_sum <= '0;
    end else begin
      for (int i = 0; i < NUM_CHANNELS; i++)
        channel_sum[i] <= SUM_W'(outstanding[i][0]) + SUM_W'(outstanding[i][1]) + SUM_W'(outstanding[i][2]);
    end
  end

  // Bound on the credits outstanding now. The channel sums lag a cycle, so the grants of that
  // cycle are added. Returns and restarts only lower the counts, since a restart sets a count to
  // the charges of stored TLPs that were sent on its credits, so both are left out.
  always_comb begin
    granted_count = '0;
    for (int i = 0; i < NUM_CHANNELS; i++)
      for (int k = 0; k < 3; k++)
        granted_count = granted_count + TOTAL_W'(granted[i][k]);
  end

  always_comb begin
    total = granted_count;
    for (int i = 0; i < NUM_CHANNELS; i++)
      total = total + TOTAL_W'(channel_sum[i]);
  end

  // Room for the next cycle, which may still see every grant of this one
  always_ff @(posedge clock) begin
    if (reset) begin
      room_one <= 1'b0;
      room_two <= 1'b0;
      room_after_wide <= 1'b0;
      room_wide <= 1'b0;
      wide_last <= 1'b0;
    end else begin
      room_one <= total <= TOTAL_W'(LIMIT - 1);
      room_two <= total <= TOTAL_W'(LIMIT - 2);
      room_after_wide <= total <= TOTAL_W'(LIMIT - REQUESTERS - 1);
      room_wide <= total <= TOTAL_W'(LIMIT - 2 * REQUESTERS);
      wide_last <= room_wide;
    end
  end

  // One grant fits after every request was granted, after one grant, or after none
  always_comb begin
    if (wide_last)
      one_fits = room_after_wide;
    else if (|granted)
      one_fits = room_two;
    else
      one_fits = room_one;
  end

  // The single grant goes to the next requester after the last one picked. The pick is registered
  // and made from the requests of the cycle before, so that it stays off the path from the counts
  // to the grants; a pick whose requester has stopped asking is passed over.
  always_ff @(posedge clock) begin
    if (reset)
      requests_seen <= '0;
    else
      requests_seen <= requests;
  end

  assign pick_used = !room_wide && one_fits && |pick;
  assign last_next = pick_used ? pick : last_pick;

  pbuf_bm_rotate #(
    .WIDTH (REQUESTERS)
  ) u_rotate (
    .requests (requests_seen),
    .last     (last_next),
    .pick     (pick_next)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      pick <= '0;
      last_pick <= REQUESTERS'(1) << (REQUESTERS - 1);
    end else begin
      pick <= pick_next;
      last_pick <= last_next;
    end
  end

  assign grants = requests & ({REQUESTERS{room_wide}} | ({REQUESTERS{one_fits}} & pick));

endmodule
