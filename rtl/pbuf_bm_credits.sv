// Credit counts and grants per channel, class and kind
//
// outstanding counts credits granted and not yet given back, held counts the charges of TLPs that
// are stored or still being received. Charges and returns are registered at the port, so each
// counts a cycle after it is reported. A credit is requested while outstanding is below the
// allotment, and only while the ingress reports its channel flushed and out of reset, and it is
// granted while the credits outstanding over all channels stay within the buffer. When that report
// rises, outstanding restarts from held, so the channel is granted its allotment less what its
// stored TLPs still hold. A counter sees at most one charge and one return in a cycle. The chunk
// credits that each channel's link holds, outstanding less held over the classes, are kept in a
// count of their own for the ingress, which follows the same charges and returns in the same
// cycles, so a charge counts there from the second cycle after it is reported; it takes grants a
// cycle later, from the grant outputs, so that no sum over the classes or the grant decision meets
// its adder.
module pbuf_bm_credits
  import pbuf_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic [NUM_CHANNELS-1:0]                charge_valid,
  input  logic [NUM_CHANNELS-1:0][1:0]           charge_class,
  input  logic [NUM_CHANNELS-1:0][4:0]           charge_chunks,

  input  logic                                   return_valid,
  input  logic                                   return_granted,
  input  logic [CHANNEL_W-1:0]                   return_channel,
  input  logic [1:0]                             return_class,
  input  logic [4:0]                             return_chunks,

  input  logic [NUM_CHANNELS-1:0]                flush_done,

  input  logic [NUM_CHANNELS-1:0][2:0][5:0]      hdr_allot,
  input  logic [NUM_CHANNELS-1:0][2:0][8:0]      chunk_allot,
  output logic [NUM_CHANNELS-1:0][2:0]           hdr_grant,
  output logic [NUM_CHANNELS-1:0][2:0]           chunk_grant,
  output logic [NUM_CHANNELS-1:0][5:0]           chunk_room
);

  localparam int CLASSES = 3;

  logic return_seen;
  logic return_granted_seen;
  logic [CHANNEL_W-1:0] return_channel_seen;
  logic [1:0] return_class_seen;
  logic [4:0] return_chunks_seen;
  logic [NUM_CHANNELS-1:0] charge_seen;
  logic [NUM_CHANNELS-1:0][1:0] charge_class_seen;
  logic [NUM_CHANNELS-1:0][4:0] charge_chunks_seen;
  logic [NUM_CHANNELS-1:0] flush_seen;
  logic [NUM_CHANNELS-1:0] flush_last;
  logic [NUM_CHANNELS-1:0] restart;
  logic [NUM_CHANNELS-1:0] granting;

  logic [NUM_CHANNELS-1:0][CLASSES-1:0] charge_hit;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] return_hit;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] return_back;
  logic [NUM_CHANNELS-1:0][5:0] charge_less_return;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][5:0] held_change;
  logic [5:0] return_negative;

  logic [NUM_CHANNELS-1:0][CLASSES-1:0][5:0] hdr_outstanding;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][5:0] hdr_held;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][5:0] hdr_outstanding_next;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][5:0] hdr_held_next;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][8:0] chunk_outstanding;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][8:0] chunk_held;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][8:0] chunk_outstanding_next;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0][8:0] chunk_held_next;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] hdr_request;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] chunk_request;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] hdr_grant_next;
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] chunk_grant_next;

  // Charges, returns and the flush report, registered at the port
  always_ff @(posedge clock) begin
    charge_class_seen <= charge_class;
    charge_chunks_seen <= charge_chunks;
    return_granted_seen <= return_granted;
    return_channel_seen <= return_channel;
    return_class_seen <= return_class;
    return_chunks_seen <= return_chunks;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      charge_seen <= '0;
      return_seen <= 1'b0;
      flush_seen <= '0;
      flush_last <= '0;
    end else begin
      charge_seen <= charge_valid;
      return_seen <= return_valid;
      flush_seen <= flush_done;
      flush_last <= flush_seen;
    end
  end

  assign restart = flush_seen & ~flush_last;
  assign granting = flush_seen & flush_last;

  // Requests against each allotment, grants within the buffer
  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int k = 0; k < CLASSES; k++) begin
        hdr_request[i][k] = granting[i] && hdr_outstanding[i][k] < hdr_allot[i][k];
        chunk_request[i][k] = granting[i] && chunk_outstanding[i][k] < chunk_allot[i][k];
      end
    end
  end

  pbuf_bm_credit_limit #(
    .COUNT_W (6),
    .LIMIT   (NUM_HEADERS)
  ) u_hdr_limit (
    .clock       (clock),
    .reset       (reset),
    .outstanding (hdr_outstanding),
    .granted     (hdr_grant),
    .requests    (hdr_request),
    .grants      (hdr_grant_next)
  );

  pbuf_bm_credit_limit #(
    .COUNT_W (9),
    .LIMIT   (NUM_CHUNKS)
  ) u_chunk_limit (
    .clock       (clock),
    .reset       (reset),
    .outstanding (chunk_outstanding),
    .granted     (chunk_grant),
    .requests    (chunk_request),
    .grants      (chunk_grant_next)
  );

  // Counts
  assign return_negative = -6'(return_chunks_seen);

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      charge_less_return[i] = 6'(charge_chunks_seen[i]) - 6'(return_chunks_seen);
      for (int k = 0; k < CLASSES; k++) begin
        charge_hit[i][k] = charge_seen[i] && charge_class_seen[i] == 2'(k);
        return_hit[i][k] = return_seen && return_channel_seen == CHANNEL_W'(i) && return_class_seen == 2'(k);
        return_back[i][k] = return_hit[i][k] && return_granted_seen;

        case ({return_hit[i][k], charge_hit[i][k]})
          2'b01: held_change[i][k] = 6'(charge_chunks_seen[i]);
          2'b10: held_change[i][k] = return_negative;
          2'b11: held_change[i][k] = charge_less_return[i];
          default: held_change[i][k] = 6'd0;
        endcase

        hdr_held_next[i][k] = hdr_held[i][k] + 6'(charge_hit[i][k]) - 6'(return_hit[i][k]);
        chunk_held_next[i][k] = chunk_held[i][k] + {{3{held_change[i][k][5]}}, held_change[i][k]};

        if (restart[i]) begin
          hdr_outstanding_next[i][k] = hdr_held_next[i][k];
          chunk_outstanding_next[i][k] = chunk_held_next[i][k];
        end else begin
          hdr_outstanding_next[i][k] = hdr_outstanding[i][k] + 6'(hdr_grant_next[i][k]) - 6'(return_back[i][k]);
          chunk_outstanding_next[i][k] = chunk_outstanding[i][k] + 9'(chunk_grant_next[i][k])
                                       - (return_back[i][k] ? 9'(return_chunks_seen) : 9'd0);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hdr_outstanding <= '0;
      hdr_held <= '0;
      chunk_outstanding <= '0;
      chunk_held <= '0;
      hdr_grant <= '0;
      chunk_grant <= '0;
    end else begin
      hdr_outstanding <= hdr_outstanding_next;
      hdr_held <= hdr_held_next;
      chunk_outstanding <= chunk_outstanding_next;
      chunk_held <= chunk_held_next;
      hdr_grant <= hdr_grant_next;
      chunk_grant <= chunk_grant_next;
    end
  end

  // Chunk credits held by each link: outstanding less held over the classes, less the grants of the
  // cycle before. A return lowers both alike, except that of a drop record that gives nothing back
  // (the ingress sends none), which lowers held alone; a restart sets outstanding to held, so the
  // count to zero. The ingress sees at most 63, and a TLP is charged at most 16 chunks.
  logic [NUM_CHANNELS-1:0][11:0] room;
  logic [NUM_CHANNELS-1:0][11:0] room_next;
  logic [NUM_CHANNELS-1:0] return_kept;

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      return_kept[i] = return_seen && return_channel_seen == CHANNEL_W'(i) && !return_granted_seen;
      room_next[i] = room[i] + 12'(chunk_grant[i][0]) + 12'(chunk_grant[i][1]) + 12'(chunk_grant[i][2])
                     - (charge_seen[i] ? 12'(charge_chunks_seen[i]) : 12'd0)
                     + (return_kept[i] ? 12'(return_chunks_seen) : 12'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      room <= '0;
    end else begin
      for (int i = 0; i < NUM_CHANNELS; i++)
        room[i] <= restart[i] ? 12'd0 : room_next[i];
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++)
      chunk_room[i] = room[i][11] ? 6'd0 : room[i] > 12'd63 ? 6'd63 : room[i][5:0];
  end

  // The count against the counters it follows
  logic [NUM_CHANNELS-1:0][11:0] room_check;

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      room_check[i] = 12'd0;
      for (int k = 0; k < CLASSES; k++)
        room_check[i] = room_check[i] + 12'(chunk_outstanding[i][k]) - 12'(chunk_held[i][k])
                        - 12'(chunk_grant[i][k]);
    end
  end

  room_follows_counts: assert property (@(posedge clock) disable iff (reset !== 1'b0) room == room_check)
    else $error("pbuf_bm_credits: a link's chunk credits differ from outstanding less held");

  // Returns beyond what was charged or granted
  logic [NUM_CHANNELS-1:0][CLASSES-1:0] shortfall;

  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      for (int k = 0; k < CLASSES; k++) begin
        shortfall[i][k] = (return_hit[i][k] && 7'(hdr_held[i][k]) + 7'(charge_hit[i][k]) == 7'd0)
                       || (return_back[i][k] && 7'(hdr_outstanding[i][k]) + 7'(hdr_grant_next[i][k]) == 7'd0)
                       || (return_hit[i][k] && 10'(chunk_held[i][k]) + (charge_hit[i][k] ? 10'(charge_chunks_seen[i]) : 10'd0) < 10'(return_chunks_seen))
                       || (return_back[i][k] && 10'(chunk_outstanding[i][k]) + 10'(chunk_grant_next[i][k]) < 10'(return_chunks_seen));
      end
    end
  end

  return_beyond_charge: assert property (@(posedge clock) disable iff (reset !== 1'b0) shortfall == '0);

endmodule
