// Buffer manager: chunk and header free lists, header and link RAMs, egress queues and credits
//
// Ingress units take chunks from one offer per channel, write a link entry per chunk and then
// one record per TLP: a store record writes the header RAM and queues the TLP for its egress, a
// drop record gives back its charge. Egress units pop TLPs, read the chunk chain from the link RAM
// and give back chunks and charges. Every handshake with those units has its ready on a register,
// chosen a cycle ahead, and its payload lands in a register here, so the wires that cross the
// outline have their cycle to themselves.
module pbuf_buffer_manager
  import pbuf_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // Chunk offers
  output logic [NUM_CHANNELS-1:0]                 chunk_valid,
  output logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]    chunk_id,
  input  logic [NUM_CHANNELS-1:0]                 chunk_take,

  // Charges, at sop
  input  logic [NUM_CHANNELS-1:0]                 charge_valid,
  input  logic [NUM_CHANNELS-1:0][1:0]            charge_class,
  input  logic [NUM_CHANNELS-1:0][4:0]            charge_chunks,

  // Link entries
  input  logic [NUM_CHANNELS-1:0]                 link_valid,
  input  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]    link_chunk,
  input  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]    link_next,
  input  logic [NUM_CHANNELS-1:0]                 link_poison,
  input  logic [NUM_CHANNELS-1:0]                 link_last,
  output logic [NUM_CHANNELS-1:0]                 link_ready,

  // Chunks of TLPs dropped at ingress
  input  logic [NUM_CHANNELS-1:0]                 in_free_valid,
  input  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]    in_free_chunk,
  output logic [NUM_CHANNELS-1:0]                 in_free_ready,

  // TLP records
  input  logic [NUM_CHANNELS-1:0]                 tlp_valid,
  input  logic [NUM_CHANNELS-1:0]                 tlp_store,
  input  logic [NUM_CHANNELS-1:0]                 tlp_return,
  input  logic [NUM_CHANNELS-1:0][1:0]            tlp_class,
  input  logic [NUM_CHANNELS-1:0][4:0]            tlp_chunks,
  input  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0]  tlp_dest,
  input  logic [NUM_CHANNELS-1:0][127:0]          tlp_header,
  input  logic [NUM_CHANNELS-1:0][63:0]           tlp_meta,
  output logic [NUM_CHANNELS-1:0]                 tlp_ready,

  // Channel flushed and out of reset, a level
  input  logic [NUM_CHANNELS-1:0]                 flush_done,

  // Queue pops, one header bus for all egresses
  input  logic [NUM_CHANNELS-1:0]                 pop_request,
  input  logic [NUM_CHANNELS-1:0]                 pop_np_allowed,
  output logic [NUM_CHANNELS-1:0]                 pop_valid,
  output logic                                    pop_np,
  output logic [127:0]                            pop_header,
  output logic [63:0]                             pop_meta,

  // Link reads, one answer bus for all egresses
  input  logic [NUM_CHANNELS-1:0]                 lrd_valid,
  input  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]    lrd_chunk,
  output logic [NUM_CHANNELS-1:0]                 lrd_ready,
  output logic [NUM_CHANNELS-1:0]                 lrd_resp_valid,
  output logic [CHUNK_W-1:0]                      lrd_next,
  output logic                                    lrd_poison,
  output logic                                    lrd_last,

  // Chunks freed at egress
  input  logic [NUM_CHANNELS-1:0]                 out_free_valid,
  input  logic [NUM_CHANNELS-1:0][CHUNK_W-1:0]    out_free_chunk,
  output logic [NUM_CHANNELS-1:0]                 out_free_ready,

  // Charges returned at egress
  input  logic [NUM_CHANNELS-1:0]                 done_valid,
  input  logic [NUM_CHANNELS-1:0][CHANNEL_W-1:0]  done_src,
  input  logic [NUM_CHANNELS-1:0][1:0]            done_class,
  input  logic [NUM_CHANNELS-1:0][4:0]            done_chunks,
  output logic [NUM_CHANNELS-1:0]                 done_ready,

  // Allotments and grants
  input  logic [NUM_CHANNELS-1:0][2:0][5:0]       hdr_allot,
  input  logic [NUM_CHANNELS-1:0][2:0][8:0]       chunk_allot,
  output logic [NUM_CHANNELS-1:0][2:0]            hdr_grant,
  output logic [NUM_CHANNELS-1:0][2:0]            chunk_grant,
  output logic [NUM_CHANNELS-1:0][5:0]            chunk_room
);

  function automatic logic [CHANNEL_W-1:0] port_index(input logic [NUM_CHANNELS-1:0] one_hot);
    logic [CHANNEL_W-1:0] index;
    index = '0;
    for (int i = 0; i < NUM_CHANNELS; i++)
      index = index | (one_hot[i] ? CHANNEL_W'(i) : '0);
    return index;
  endfunction

  logic [HEADER_W:0] headers_free_next;
  logic tlp_allow;
  logic lrd_allow;

  logic record_in_valid;
  logic record_in_store;
  logic record_in_return;
  logic [1:0] record_in_class;
  logic [4:0] record_in_chunks;
  logic [CHANNEL_W-1:0] record_in_dest;
  logic [127:0] record_in_header;
  logic [63:0] record_in_meta;

  logic record_valid;
  logic [CHANNEL_W-1:0] record_source;
  logic record_store;
  logic record_return;
  logic [1:0] record_class;
  logic [4:0] record_chunks;
  logic [CHANNEL_W-1:0] record_dest;
  logic [127:0] record_header;
  logic [63:0] record_meta;
  logic record_stored;
  logic record_dropped;

  logic link_write_valid;
  logic [CHUNK_W-1:0] link_write_chunk;
  logic [CHUNK_W-1:0] link_write_next;
  logic link_write_poison;
  logic link_write_last;

  logic lrd_push_valid;
  logic [CHUNK_W-1:0] lrd_push_chunk;

  logic in_free_taken;
  logic [CHUNK_W-1:0] in_free_taken_chunk;
  logic out_free_taken;
  logic [CHUNK_W-1:0] out_free_taken_chunk;

  logic done_allow;
  logic done_push_valid;
  logic [CHANNEL_W-1:0] done_push_src;
  logic [1:0] done_push_class;
  logic [4:0] done_push_chunks;
  logic done_head_valid;
  logic [CHANNEL_W-1:0] done_head_src;
  logic [1:0] done_head_class;
  logic [4:0] done_head_chunks;
  logic done_pop;

  logic return_valid;
  logic return_granted;
  logic [CHANNEL_W-1:0] return_channel;
  logic [1:0] return_class;
  logic [4:0] return_chunks;

  logic [HEADER_W-1:0] header_spare;
  logic read_valid;
  logic [HEADER_W-1:0] read_header;
  logic [CHANNEL_W-1:0] read_egress;
  logic read_np;
  logic fetch_valid;
  logic [CHANNEL_W-1:0] fetch_egress;
  logic fetch_np;
  logic [63:0] header_low;
  logic [63:0] header_high;
  logic [63:0] header_meta;

  // Ready arbiters. A record may need a header entry, so ready is given only while one is left
  // for it after the record already given ready in this cycle. Records also pause while the done
  // queue has no room, because a drop record takes the single return path ahead of done records
  // and would otherwise keep them waiting.
  assign tlp_allow = headers_free_next > (HEADER_W+1)'(|tlp_ready) && done_allow;

  pbuf_bm_ready_arbiter #(
    .PORTS (NUM_CHANNELS)
  ) u_tlp_arbiter (
    .clock (clock),
    .reset (reset),
    .valid (tlp_valid),
    .allow (tlp_allow),
    .ready (tlp_ready)
  );

  pbuf_bm_ready_arbiter #(
    .PORTS (NUM_CHANNELS)
  ) u_link_arbiter (
    .clock (clock),
    .reset (reset),
    .valid (link_valid),
    .allow (1'b1),
    .ready (link_ready)
  );

  pbuf_bm_ready_arbiter #(
    .PORTS (NUM_CHANNELS)
  ) u_in_free_arbiter (
    .clock (clock),
    .reset (reset),
    .valid (in_free_valid),
    .allow (1'b1),
    .ready (in_free_ready)
  );

  pbuf_bm_ready_arbiter #(
    .PORTS (NUM_CHANNELS)
  ) u_lrd_arbiter (
    .clock (clock),
    .reset (reset),
    .valid (lrd_valid),
    .allow (lrd_allow),
    .ready (lrd_ready)
  );

  pbuf_bm_ready_arbiter #(
    .PORTS (NUM_CHANNELS)
  ) u_out_free_arbiter (
    .clock (clock),
    .reset (reset),
    .valid (out_free_valid),
    .allow (1'b1),
    .ready (out_free_ready)
  );

  pbuf_bm_ready_arbiter #(
    .PORTS (NUM_CHANNELS)
  ) u_done_arbiter (
    .clock (clock),
    .reset (reset),
    .valid (done_valid),
    .allow (done_allow),
    .ready (done_ready)
  );

  // Record register
  always_comb begin
    record_in_valid = 1'b0;
    record_in_store = 1'b0;
    record_in_return = 1'b0;
    record_in_class = '0;
    record_in_chunks = '0;
    record_in_dest = '0;
    record_in_header = '0;
    record_in_meta = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      record_in_valid = record_in_valid | (tlp_ready[i] & tlp_valid[i]);
      record_in_store = record_in_store | (tlp_ready[i] & tlp_store[i]);
      record_in_return = record_in_return | (tlp_ready[i] & tlp_return[i]);
      record_in_class = record_in_class | ({2{tlp_ready[i]}} & tlp_class[i]);
      record_in_chunks = record_in_chunks | ({5{tlp_ready[i]}} & tlp_chunks[i]);
      record_in_dest = record_in_dest | ({CHANNEL_W{tlp_ready[i]}} & tlp_dest[i]);
      record_in_header = record_in_header | ({128{tlp_ready[i]}} & tlp_header[i]);
      record_in_meta = record_in_meta | ({64{tlp_ready[i]}} & tlp_meta[i]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      record_valid <= 1'b0;
    else
      record_valid <= record_in_valid;
  end

  always_ff @(posedge clock) begin
    record_source <= port_index(tlp_ready);
    record_store <= record_in_store;
    record_return <= record_in_return;
    record_class <= record_in_class;
    record_chunks <= record_in_chunks;
    record_dest <= record_in_dest;
    record_header <= record_in_header;
    record_meta <= record_in_meta;
  end

  assign record_stored = record_valid & record_store;
  assign record_dropped = record_valid & ~record_store;

  // Link write register and link read requests
  always_ff @(posedge clock) begin
    if (reset)
      link_write_valid <= 1'b0;
    else
      link_write_valid <= |(link_ready & link_valid);
  end

  always_ff @(posedge clock) begin
    link_write_chunk <= '0;
    link_write_next <= '0;
    link_write_poison <= 1'b0;
    link_write_last <= 1'b0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      if (link_ready[i]) begin
        link_write_chunk <= link_chunk[i];
        link_write_next <= link_next[i];
        link_write_poison <= link_poison[i];
        link_write_last <= link_last[i];
      end
    end
  end

  always_comb begin
    lrd_push_valid = |(lrd_ready & lrd_valid);
    lrd_push_chunk = '0;
    for (int i = 0; i < NUM_CHANNELS; i++)
      lrd_push_chunk = lrd_push_chunk | ({CHUNK_W{lrd_ready[i]}} & lrd_chunk[i]);
  end

  pbuf_bm_links u_links (
    .clock          (clock),
    .reset          (reset),
    .write_valid    (link_write_valid),
    .write_chunk    (link_write_chunk),
    .write_next     (link_write_next),
    .write_poison   (link_write_poison),
    .write_last     (link_write_last),
    .request_valid  (lrd_push_valid),
    .request_egress (port_index(lrd_ready)),
    .request_chunk  (lrd_push_chunk),
    .granted        (|lrd_ready),
    .room           (lrd_allow),
    .answer_valid   (lrd_resp_valid),
    .answer_next    (lrd_next),
    .answer_poison  (lrd_poison),
    .answer_last    (lrd_last)
  );

  // Free registers
  always_ff @(posedge clock) begin
    if (reset) begin
      in_free_taken <= 1'b0;
      out_free_taken <= 1'b0;
    end else begin
      in_free_taken <= |(in_free_ready & in_free_valid);
      out_free_taken <= |(out_free_ready & out_free_valid);
    end
  end

  always_ff @(posedge clock) begin
    in_free_taken_chunk <= '0;
    out_free_taken_chunk <= '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      if (in_free_ready[i])
        in_free_taken_chunk <= in_free_chunk[i];
      if (out_free_ready[i])
        out_free_taken_chunk <= out_free_chunk[i];
    end
  end

  pbuf_bm_chunk_list u_chunk_list (
    .clock       (clock),
    .reset       (reset),
    .chunk_valid (chunk_valid),
    .chunk_id    (chunk_id),
    .chunk_take  (chunk_take),
    .free_valid  ({out_free_taken, in_free_taken}),
    .free_chunk  ({out_free_taken_chunk, in_free_taken_chunk})
  );

  // Headers and queues
  pbuf_bm_header_list u_header_list (
    .clock           (clock),
    .reset           (reset),
    .allocate        (record_stored),
    .returned_valid  (read_valid),
    .returned_header (read_header),
    .spare_header    (header_spare),
    .free_count_next (headers_free_next)
  );

  pbuf_bm_queues u_queues (
    .clock          (clock),
    .reset          (reset),
    .enqueue_valid  (record_stored),
    .enqueue_header (header_spare),
    .enqueue_egress (record_dest),
    .enqueue_np     (record_class == 2'(CLASS_NONPOSTED)),
    .pop_request    (pop_request),
    .pop_np_allowed (pop_np_allowed),
    .read_valid     (read_valid),
    .read_header    (read_header),
    .read_egress    (read_egress),
    .read_np        (read_np)
  );

  pbuf_rf_128x64 u_header_low (
    .clock         (clock),
    .write_enable  (record_stored),
    .write_address (header_spare),
    .write_mask    ('1),
    .write_data    (record_header[63:0]),
    .read_enable   (read_valid),
    .read_address  (read_header),
    .read_data     (header_low)
  );

  pbuf_rf_128x64 u_header_high (
    .clock         (clock),
    .write_enable  (record_stored),
    .write_address (header_spare),
    .write_mask    ('1),
    .write_data    (record_header[127:64]),
    .read_enable   (read_valid),
    .read_address  (read_header),
    .read_data     (header_high)
  );

  pbuf_rf_128x64 u_header_meta (
    .clock         (clock),
    .write_enable  (record_stored),
    .write_address (header_spare),
    .write_mask    ('1),
    .write_data    (record_meta),
    .read_enable   (read_valid),
    .read_address  (read_header),
    .read_data     (header_meta)
  );

  // Pop output
  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      pop_valid <= '0;
    end else begin
      fetch_valid <= read_valid;
      pop_valid <= fetch_valid ? NUM_CHANNELS'(1) << fetch_egress : '0;
    end
  end

  always_ff @(posedge clock) begin
    fetch_egress <= read_egress;
    fetch_np <= read_np;
    pop_np <= fetch_np;
    pop_header <= {header_high, header_low};
    pop_meta <= header_meta;
  end

  // Returns, drop records ahead of done records
  always_comb begin
    done_push_valid = |(done_ready & done_valid);
    done_push_src = '0;
    done_push_class = '0;
    done_push_chunks = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      done_push_src = done_push_src | ({CHANNEL_W{done_ready[i]}} & done_src[i]);
      done_push_class = done_push_class | ({2{done_ready[i]}} & done_class[i]);
      done_push_chunks = done_push_chunks | ({5{done_ready[i]}} & done_chunks[i]);
    end
  end

  pbuf_bm_small_fifo #(
    .WIDTH (CHANNEL_W + 7)
  ) u_done_queue (
    .clock      (clock),
    .reset      (reset),
    .push       (done_push_valid),
    .push_data  ({done_push_src, done_push_class, done_push_chunks}),
    .granted    (|done_ready),
    .room       (done_allow),
    .head_valid (done_head_valid),
    .head_data  ({done_head_src, done_head_class, done_head_chunks}),
    .pop        (done_pop)
  );

  assign done_pop = done_head_valid && !record_dropped;
  assign return_valid = record_dropped || done_head_valid;
  assign return_granted = record_dropped ? record_return : 1'b1;
  assign return_channel = record_dropped ? record_source : done_head_src;
  assign return_class = record_dropped ? record_class : done_head_class;
  assign return_chunks = record_dropped ? record_chunks : done_head_chunks;

  // Credits
  pbuf_bm_credits u_credits (
    .clock          (clock),
    .reset          (reset),
    .charge_valid   (charge_valid),
    .charge_class   (charge_class),
    .charge_chunks  (charge_chunks),
    .return_valid   (return_valid),
    .return_granted (return_granted),
    .return_channel (return_channel),
    .return_class   (return_class),
    .return_chunks  (return_chunks),
    .flush_done     (flush_done),
    .hdr_allot      (hdr_allot),
    .chunk_allot    (chunk_allot),
    .hdr_grant      (hdr_grant),
    .chunk_grant    (chunk_grant),
    .chunk_room     (chunk_room)
  );

endmodule
