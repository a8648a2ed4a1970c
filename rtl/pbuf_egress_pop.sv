// Queue pop, MPS check and TLP contexts of one egress
//
// The pop request, the non-posted permission and the capture of a popped entry run on the free
// clock, so a pop is taken and the permission follows np_stall while the rest of the egress is
// gated. A popped TLP is checked against MPS, its sizes are worked out once, and it is queued for
// the chain walk and, unless dropped, kept as a context for the read issue and header insertion.
module pbuf_egress_pop
  import pbuf_pkg::*;
(
  input  logic                 clock,
  input  logic                 gated_clock,
  input  logic                 reset,
  input  logic [2:0]           mps,
  input  logic                 np_stall,

  // Buffer manager
  output logic                 pop_request,
  output logic                 pop_np_allowed,
  input  logic                 pop_valid,
  input  logic [127:0]         pop_header,
  // Metadata bits 31:28 are unused, and so are first-chunk bits above CHUNK_W
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          pop_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 pop_np,

  // Chain walk queue
  output logic                 walk_valid,
  output logic [CHUNK_W-1:0]   walk_first,
  output logic [4:0]           walk_chunks,
  output logic                 walk_drop,
  output logic [CHANNEL_W-1:0] walk_src,
  output logic [1:0]           walk_class,
  input  logic                 walk_take,

  // Context of the TLP at the read issue
  output logic [7:0]           issue_beats,
  output logic [7:0]           issue_last_beat,
  output logic                 issue_spill,
  output logic [3:0]           issue_last_words,
  output logic [7:0]           issue_end_keep,
  output logic [7:0]           issue_digest_slot,
  input  logic                 issue_done,

  // Context of the TLP at the header insertion, from a register
  output logic [127:0]         format_header,
  output logic [31:0]          format_digest,
  output logic                 format_four_dw,
  output logic                 format_digest_present,
  output logic                 format_poisoned,
  output logic [CHANNEL_W-1:0] format_src,
  output logic [2:0]           format_user,
  output logic                 format_np,
  output logic [2:0]           format_end_dw,
  input  logic                 format_done,

  input  logic                 np_sent,
  output logic                 mps_drop,
  output logic                 busy
);

  localparam int CONTEXTS = 4;
  localparam int WALKS = 4;
  localparam int NP_LIMIT = 2;
  localparam int ANSWER_CYCLES = 4;
  localparam int FORMAT_W = 172;

  // Free-clock capture
  logic popped;
  logic [127:0] popped_header;
  logic [CHUNK_W-1:0] popped_first;
  logic [27:9] popped_fields;
  logic [31:0] popped_digest;
  logic popped_np;
  logic np_stall_pin;
  logic [2:0] mps_setting;
  logic [ANSWER_CYCLES-1:0] requests_before;
  logic [ANSWER_CYCLES-1:0] np_requests_before;

  // Popped TLP
  logic [10:0] payload_length;
  logic [2:0] header_dws;
  logic digest_present;
  logic [10:0] total_dws;
  logic [10:0] last_dw;
  logic [2:0] last_payload_dw;
  logic [7:0] beats;
  logic spill;
  logic [3:0] last_words;
  logic drop;
  logic keep;
  logic [7:0] end_keep;
  logic [7:0] digest_slot;
  logic [FORMAT_W-1:0] format_entry;
  logic [FORMAT_W-1:0] format_word;

  // Queues
  logic [2:0] context_count;
  logic [2:0] context_count_next;
  logic [1:0] context_write;
  logic [1:0] context_issue;
  logic [1:0] context_format;
  logic [1:0] context_format_next;
  logic [FORMAT_W-1:0] context_format_entry [CONTEXTS];
  logic [7:0] context_beats [CONTEXTS];
  logic [7:0] context_last_beat [CONTEXTS];
  logic [CONTEXTS-1:0] context_spill;
  logic [3:0] context_last_words [CONTEXTS];
  logic [7:0] context_end_keep [CONTEXTS];
  logic [7:0] context_digest_slot [CONTEXTS];

  logic [2:0] walk_count;
  logic [2:0] walk_count_next;
  logic [1:0] walk_write;
  logic [1:0] walk_read;
  logic [CHUNK_W-1:0] walk_entry_first [WALKS];
  logic [4:0] walk_entry_chunks [WALKS];
  logic [WALKS-1:0] walk_entry_drop;
  logic [CHANNEL_W-1:0] walk_entry_src [WALKS];
  logic [1:0] walk_entry_class [WALKS];

  logic [1:0] np_taken;
  logic [1:0] np_taken_next;
  logic [2:0] pops_pending;
  logic [2:0] np_pending;

  always_ff @(posedge clock) begin
    if (reset)
      popped <= 1'b0;
    else
      popped <= pop_valid;
  end

  always_ff @(posedge clock) begin
    popped_header <= pop_header;
    popped_first <= pop_meta[CHUNK_W-1:0];
    popped_fields <= pop_meta[27:9];
    popped_digest <= pop_meta[63:32];
    popped_np <= pop_np;
    np_stall_pin <= np_stall;
    mps_setting <= mps;
  end

  // Sizes of the popped TLP
  assign payload_length = popped_fields[19:9];
  assign header_dws = popped_fields[20] ? 3'd4 : 3'd3;
  assign digest_present = popped_fields[21];
  assign total_dws = 11'(header_dws) + payload_length + 11'(digest_present);
  assign last_dw = total_dws - 11'd1;
  assign last_payload_dw = 3'(payload_length - 11'd1);
  assign beats = 8'((payload_length + 11'd7) >> 3);
  assign spill = 11'(header_dws) + payload_length > {beats, 3'b000};
  assign last_words = {last_payload_dw >= 3'd6, last_payload_dw >= 3'd4, last_payload_dw >= 3'd2, 1'b1};

  assign drop = payload_length > mps_dws(mps_setting);
  assign keep = popped & !drop;
  assign mps_drop = popped & drop;

  // DWs kept in the eop beat and the digest's place
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      end_keep[k] = 3'(k) <= last_dw[2:0];
      digest_slot[k] = digest_present && 3'(k) == last_dw[2:0];
    end
  end

  assign format_entry = {popped_header, popped_digest, popped_fields[20], digest_present,
                         popped_fields[22], popped_fields[24:23], popped_fields[27:25], popped_np,
                         last_dw[2:0]};

  // Contexts, written at every pop and kept by the write pointer only when not dropped, so the
  // write enables do not wait for the MPS compare
  always_ff @(posedge gated_clock) begin
    if (popped) begin
      context_format_entry[context_write] <= format_entry;
      context_beats[context_write] <= beats;
      context_last_beat[context_write] <= last_dw[10:3];
      context_spill[context_write] <= spill;
      context_last_words[context_write] <= last_words;
      context_end_keep[context_write] <= end_keep;
      context_digest_slot[context_write] <= digest_slot;
    end
  end

  assign context_count_next = context_count + 3'(keep) - 3'(format_done);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      context_count <= '0;
      context_write <= '0;
      context_issue <= '0;
      context_format <= '0;
    end else begin
      context_count <= context_count_next;
      context_write <= context_write + 2'(keep);
      context_issue <= context_issue + 2'(issue_done);
      context_format <= context_format_next;
    end
  end

  assign issue_beats = context_beats[context_issue];
  assign issue_last_beat = context_last_beat[context_issue];
  assign issue_spill = context_spill[context_issue];
  assign issue_last_words = context_last_words[context_issue];
  assign issue_end_keep = context_end_keep[context_issue];
  assign issue_digest_slot = context_digest_slot[context_issue];

  // The insertion stage reads its context from a register that follows the entry at its pointer
  assign context_format_next = context_format + 2'(format_done);

  always_ff @(posedge gated_clock) begin
    if (popped && context_write == context_format_next)
      format_word <= format_entry;
    else
      format_word <= context_format_entry[context_format_next];
  end

  assign {format_header, format_digest, format_four_dw, format_digest_present, format_poisoned,
          format_src, format_user, format_np, format_end_dw} = format_word;

  // Walk queue, every popped TLP
  always_ff @(posedge gated_clock) begin
    if (popped) begin
      walk_entry_first[walk_write] <= popped_first;
      walk_entry_chunks[walk_write] <= chunk_charge(payload_length);
      walk_entry_drop[walk_write] <= drop;
      walk_entry_src[walk_write] <= popped_fields[24:23];
      walk_entry_class[walk_write] <= credit_class(popped_header[31:29], popped_header[28:24]);
    end
  end

  assign walk_count_next = walk_count + 3'(popped) - 3'(walk_take);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      walk_count <= '0;
      walk_write <= '0;
      walk_read <= '0;
    end else begin
      walk_count <= walk_count_next;
      walk_write <= walk_write + 2'(popped);
      walk_read <= walk_read + 2'(walk_take);
    end
  end

  assign walk_valid = walk_count != 3'd0;
  assign walk_first = walk_entry_first[walk_read];
  assign walk_chunks = walk_entry_chunks[walk_read];
  assign walk_drop = walk_entry_drop[walk_read];
  assign walk_src = walk_entry_src[walk_read];
  assign walk_class = walk_entry_class[walk_read];

  // Non-posted TLPs taken and not yet sent
  assign np_taken_next = np_taken + 2'(keep & popped_np) - 2'(np_sent);

  always_ff @(posedge gated_clock) begin
    if (reset)
      np_taken <= '0;
    else
      np_taken <= np_taken_next;
  end

  // Requests on the free clock. The buffer manager answers a request with a pop up to four cycles
  // later, or not at all, so every request of this cycle and the four before that has not been
  // seen as a pop yet is counted against the free entries and the non-posted limit.
  always_comb begin
    pops_pending = 3'(pop_request);
    np_pending = 3'(pop_request & pop_np_allowed);
    for (int k = 0; k < ANSWER_CYCLES; k++) begin
      pops_pending = pops_pending + 3'(requests_before[k]);
      np_pending = np_pending + 3'(np_requests_before[k]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pop_request <= 1'b0;
      pop_np_allowed <= 1'b0;
      requests_before <= '0;
      np_requests_before <= '0;
    end else begin
      pop_request <= 4'(context_count_next) + 4'(pops_pending) < 4'(CONTEXTS)
                     && 4'(walk_count_next) + 4'(pops_pending) < 4'(WALKS);
      pop_np_allowed <= !np_stall_pin && 4'(np_taken_next) + 4'(np_pending) < 4'(NP_LIMIT);
      requests_before <= {requests_before[ANSWER_CYCLES-2:0], pop_request};
      np_requests_before <= {np_requests_before[ANSWER_CYCLES-2:0], pop_request & pop_np_allowed};
    end
  end

  assign busy = popped | (context_count != 3'd0) | (walk_count != 3'd0);

  // Checks
  assert property (@(posedge clock) disable iff (reset) pop_valid |-> |requests_before);
  assert property (@(posedge clock) disable iff (reset) pop_valid && pop_np |-> |np_requests_before);
  assert property (@(posedge gated_clock) disable iff (reset) popped |-> walk_count < 3'(WALKS));
  assert property (@(posedge gated_clock) disable iff (reset) popped |-> context_count < 3'(CONTEXTS));

endmodule
