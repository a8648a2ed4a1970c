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
  input  logic                 issue_done,

  // Context of the TLP at the header insertion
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

  // Free-clock capture
  logic popped;
  logic [127:0] popped_header;
  logic [CHUNK_W-1:0] popped_first;
  logic [27:9] popped_fields;
  logic [31:0] popped_digest;
  logic popped_np;
  logic np_stall_pin;
  logic request_previous;
  logic np_request_previous;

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

  // Queues
  logic [2:0] context_count;
  logic [2:0] context_count_next;
  logic [1:0] context_write;
  logic [1:0] context_issue;
  logic [1:0] context_format;
  logic [127:0] context_header [CONTEXTS];
  logic [31:0] context_digest [CONTEXTS];
  logic [CONTEXTS-1:0] context_four_dw;
  logic [CONTEXTS-1:0] context_digest_present;
  logic [CONTEXTS-1:0] context_poisoned;
  logic [CHANNEL_W-1:0] context_src [CONTEXTS];
  logic [2:0] context_user [CONTEXTS];
  logic [CONTEXTS-1:0] context_np;
  logic [2:0] context_end_dw [CONTEXTS];
  logic [7:0] context_beats [CONTEXTS];
  logic [7:0] context_last_beat [CONTEXTS];
  logic [CONTEXTS-1:0] context_spill;
  logic [3:0] context_last_words [CONTEXTS];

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
  logic [1:0] pops_pending;
  logic [1:0] np_pending;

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

  assign drop = payload_length > mps_dws(mps);
  assign keep = popped & !drop;
  assign mps_drop = popped & drop;

  // Contexts, written at the pop and read at the issue and the insertion
  always_ff @(posedge gated_clock) begin
    if (keep) begin
      context_header[context_write] <= popped_header;
      context_digest[context_write] <= popped_digest;
      context_four_dw[context_write] <= popped_fields[20];
      context_digest_present[context_write] <= digest_present;
      context_poisoned[context_write] <= popped_fields[22];
      context_src[context_write] <= popped_fields[24:23];
      context_user[context_write] <= popped_fields[27:25];
      context_np[context_write] <= popped_np;
      context_end_dw[context_write] <= last_dw[2:0];
      context_beats[context_write] <= beats;
      context_last_beat[context_write] <= last_dw[10:3];
      context_spill[context_write] <= spill;
      context_last_words[context_write] <= last_words;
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
      context_format <= context_format + 2'(format_done);
    end
  end

  assign issue_beats = context_beats[context_issue];
  assign issue_last_beat = context_last_beat[context_issue];
  assign issue_spill = context_spill[context_issue];
  assign issue_last_words = context_last_words[context_issue];

  assign format_header = context_header[context_format];
  assign format_digest = context_digest[context_format];
  assign format_four_dw = context_four_dw[context_format];
  assign format_digest_present = context_digest_present[context_format];
  assign format_poisoned = context_poisoned[context_format];
  assign format_src = context_src[context_format];
  assign format_user = context_user[context_format];
  assign format_np = context_np[context_format];
  assign format_end_dw = context_end_dw[context_format];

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

  // Requests on the free clock. The buffer manager answers a request with a pop in the next
  // cycle, so a request of this cycle and of the one before may still bring a TLP, and both are
  // counted against the free entries and the non-posted limit.
  assign pops_pending = 2'(pop_request) + 2'(request_previous);
  assign np_pending = 2'(pop_request & pop_np_allowed) + 2'(np_request_previous);

  always_ff @(posedge clock) begin
    if (reset) begin
      pop_request <= 1'b0;
      pop_np_allowed <= 1'b0;
      request_previous <= 1'b0;
      np_request_previous <= 1'b0;
    end else begin
      pop_request <= context_count_next + 3'(pops_pending) < 3'(CONTEXTS)
                     && walk_count_next + 3'(pops_pending) < 3'(WALKS);
      pop_np_allowed <= !np_stall_pin && 3'(np_taken_next) + 3'(np_pending) < 3'(NP_LIMIT);
      request_previous <= pop_request;
      np_request_previous <= pop_request & pop_np_allowed;
    end
  end

  assign busy = popped | (context_count != 3'd0) | (walk_count != 3'd0);

  // Checks
  assert property (@(posedge clock) disable iff (reset) pop_valid |-> pop_request || request_previous);
  assert property (@(posedge clock) disable iff (reset) pop_valid && pop_np |-> pop_np_allowed || np_request_previous);
  assert property (@(posedge gated_clock) disable iff (reset) popped |-> walk_count < 3'(WALKS));
  assert property (@(posedge gated_clock) disable iff (reset) keep |-> context_count < 3'(CONTEXTS));

endmodule
