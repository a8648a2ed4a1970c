// Queue pop, MPS check and TLP contexts of one egress
//
// The pop request, the non-posted permission and the capture of a popped entry run on the free
// clock, so a pop is taken and the permission follows np_stall while the rest of the egress is
// gated. The header, digest and sideband of a popped TLP go straight into a context, and its sizes
// follow a cycle later together with the MPS check. Every popped TLP is queued for the chain walk,
// and one that is not dropped keeps its context until its last beat has been formatted.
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
  // Header DW0 bits below Fmt and Type are taken with the rest of the header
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
  output logic [7:0]           issue_final_beat,
  output logic [7:0]           issue_last_beat,
  output logic [2:0]           issue_end_dw,
  output logic                 issue_digest_present,
  output logic [3:0]           issue_last_words,
  output logic                 issue_four_dw,
  input  logic                 issue_done,

  // Context of the TLP at the header insertion, and the header, with EP merged, and size of the
  // TLP whose beat is formatted next
  output logic [127:0]         next_header,
  output logic                 next_four_dw,
  output logic [31:0]          format_digest,
  output logic [CHANNEL_W-1:0] format_src,
  output logic [2:0]           format_user,
  output logic                 format_np,
  input  logic                 format_done,

  input  logic                 np_sent,
  output logic                 mps_drop,
  output logic                 busy
);

  localparam int CONTEXTS = 6;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int WALKS = 4;
  localparam int NP_LIMIT = 2;
  localparam int ANSWER_CYCLES = 4;

  // Free-clock capture
  logic popped;
  logic [CHUNK_W-1:0] popped_first;
  logic [10:0] popped_length;
  logic popped_four_dw;
  logic popped_digest_present;
  logic [CHANNEL_W-1:0] popped_src;
  logic [7:0] popped_type;
  logic popped_np;
  logic np_stall_pin;
  logic [2:0] mps_setting;
  logic [ANSWER_CYCLES-1:0] requests_before;
  logic [ANSWER_CYCLES-1:0] np_requests_before;

  // Popped TLP
  logic [10:0] total_dws;
  logic [10:0] last_dw;
  logic [10:0] last_payload;
  logic [2:0] last_payload_dw;
  logic [7:0] final_beat;
  logic [3:0] last_words;
  logic drop;
  logic keep;

  // Contexts
  logic [2:0] context_count;
  logic [2:0] context_count_next;
  logic [CONTEXT_W-1:0] context_write;
  logic [CONTEXT_W-1:0] context_fill;
  logic [CONTEXTS-1:0] issue_select;
  logic [CONTEXTS-1:0] format_select;
  logic [CONTEXTS-1:0] format_next;
  logic [31:0] format_digest_next;
  logic [10:0] issue_last_dw;
  logic [127:0] context_header [CONTEXTS];
  logic [31:0] context_digest [CONTEXTS];
  logic [CONTEXTS-1:0] context_four_dw;
  logic [CONTEXTS-1:0] context_digest_present;
  logic [CONTEXTS-1:0] context_poisoned;
  logic [CHANNEL_W-1:0] context_src [CONTEXTS];
  logic [2:0] context_user [CONTEXTS];
  logic [CONTEXTS-1:0] context_np;
  logic [7:0] context_final_beat [CONTEXTS];
  logic [10:0] context_last_dw [CONTEXTS];
  logic [3:0] context_last_words [CONTEXTS];

  // Walk queue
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
  logic [3:0] contexts_claimed;
  logic [3:0] walks_claimed;
  logic context_room;
  logic walk_room;

  function automatic logic [CONTEXT_W-1:0] following(input logic [CONTEXT_W-1:0] index);
    return index == CONTEXT_W'(CONTEXTS - 1) ? '0 : index + CONTEXT_W'(1);
  endfunction

  always_ff @(posedge clock) begin
    if (reset)
      popped <= 1'b0;
    else
      popped <= pop_valid;
  end

  always_ff @(posedge clock) begin
    popped_first <= pop_meta[CHUNK_W-1:0];
    popped_length <= pop_meta[19:9];
    popped_four_dw <= pop_meta[20];
    popped_digest_present <= pop_meta[21];
    popped_src <= pop_meta[24:23];
    popped_type <= pop_header[31:24];
    popped_np <= pop_np;
    np_stall_pin <= np_stall;
    mps_setting <= mps;
  end

  // Sizes of the popped TLP
  assign total_dws = (popped_four_dw ? 11'd4 : 11'd3) + popped_length + 11'(popped_digest_present);
  assign last_dw = total_dws - 11'd1;
  assign last_payload = popped_length - 11'd1;
  assign last_payload_dw = last_payload[2:0];
  assign final_beat = last_payload[10:3];
  assign last_words = {last_payload_dw >= 3'd6, last_payload_dw >= 3'd4, last_payload_dw >= 3'd2,
                       1'b1};

  assign drop = popped_length > mps_dws(mps_setting);
  assign keep = popped & !drop;
  assign mps_drop = popped & drop;

  // The pop lands in the context after the one the TLP popped a cycle earlier keeps, so the write
  // address waits only for that TLP's MPS check. Request counting keeps the context free.
  assign context_fill = keep ? following(context_write) : context_write;

  always_ff @(posedge clock) begin
    if (pop_valid) begin
      context_header[context_fill] <= pop_header;
      context_digest[context_fill] <= pop_meta[63:32];
      context_four_dw[context_fill] <= pop_meta[20];
      context_digest_present[context_fill] <= pop_meta[21];
      context_poisoned[context_fill] <= pop_meta[22];
      context_src[context_fill] <= pop_meta[24:23];
      context_user[context_fill] <= pop_meta[27:25];
      context_np[context_fill] <= pop_np;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (popped) begin
      context_final_beat[context_write] <= final_beat;
      context_last_dw[context_write] <= last_dw;
      context_last_words[context_write] <= last_words;
    end
  end

  assign context_count_next = context_count + 3'(keep) - 3'(format_done);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      context_count <= '0;
      context_write <= '0;
      issue_select <= CONTEXTS'(1);
      format_select <= CONTEXTS'(1);
    end else begin
      context_count <= context_count_next;
      if (keep)
        context_write <= following(context_write);
      if (issue_done)
        issue_select <= {issue_select[CONTEXTS-2:0], issue_select[CONTEXTS-1]};
      if (format_done)
        format_select <= {format_select[CONTEXTS-2:0], format_select[CONTEXTS-1]};
    end
  end

  // The contexts at the read issue and at the header insertion are kept one-hot, since their
  // fields feed the issue's and the insertion's late decisions.
  always_comb begin
    issue_final_beat = '0;
    issue_last_dw = '0;
    issue_digest_present = 1'b0;
    issue_last_words = '0;
    issue_four_dw = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      issue_final_beat = issue_final_beat | ({8{issue_select[k]}} & context_final_beat[k]);
      issue_last_dw = issue_last_dw | ({11{issue_select[k]}} & context_last_dw[k]);
      issue_digest_present = issue_digest_present | (issue_select[k] & context_digest_present[k]);
      issue_last_words = issue_last_words | ({4{issue_select[k]}} & context_last_words[k]);
      issue_four_dw = issue_four_dw | (issue_select[k] & context_four_dw[k]);
    end
  end

  assign issue_last_beat = issue_last_dw[10:3];
  assign issue_end_dw = issue_last_dw[2:0];

  // The header goes to the insertion's tail register and the digest to a register of its own,
  // since both feed the ECRC's XOR tree. They follow their context a cycle after the pop, long
  // before the TLP's first beat is decoded. format_done comes late, so it only picks between two
  // one-hot selects ahead of the AND-OR.
  assign format_next = format_done ? {format_select[CONTEXTS-2:0], format_select[CONTEXTS-1]}
                                   : format_select;

  always_comb begin
    next_header = '0;
    next_four_dw = 1'b0;
    format_digest_next = '0;
    format_src = '0;
    format_user = '0;
    format_np = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      next_header = next_header | ({128{format_next[k]}} & context_header[k]);
      next_header[DW0_EP] = next_header[DW0_EP] | (format_next[k] & context_poisoned[k]);
      next_four_dw = next_four_dw | (format_next[k] & context_four_dw[k]);
      format_digest_next = format_digest_next | ({32{format_next[k]}} & context_digest[k]);
      format_src = format_src | ({CHANNEL_W{format_select[k]}} & context_src[k]);
      format_user = format_user | ({3{format_select[k]}} & context_user[k]);
      format_np = format_np | (format_select[k] & context_np[k]);
    end
  end

  always_ff @(posedge gated_clock)
    format_digest <= format_digest_next;

  // Walk queue, every popped TLP
  always_ff @(posedge gated_clock) begin
    if (popped) begin
      walk_entry_first[walk_write] <= popped_first;
      walk_entry_chunks[walk_write] <= chunk_charge(popped_length);
      walk_entry_drop[walk_write] <= drop;
      walk_entry_src[walk_write] <= popped_src;
      walk_entry_class[walk_write] <= credit_class(popped_type[7:5], popped_type[4:0]);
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

  // Claims before this cycle's releases, which come late and only decide the last compare
  assign contexts_claimed = 4'(context_count) + 4'(keep) + 4'(pops_pending);
  assign walks_claimed = 4'(walk_count) + 4'(popped) + 4'(pops_pending);
  assign context_room = contexts_claimed < 4'(CONTEXTS)
                        || (format_done && contexts_claimed == 4'(CONTEXTS));
  assign walk_room = walks_claimed < 4'(WALKS) || (walk_take && walks_claimed == 4'(WALKS));

  always_ff @(posedge clock) begin
    if (reset) begin
      pop_request <= 1'b0;
      pop_np_allowed <= 1'b0;
      requests_before <= '0;
      np_requests_before <= '0;
    end else begin
      pop_request <= context_room && walk_room;
      pop_np_allowed <= !np_stall_pin && 4'(np_taken_next) + 4'(np_pending) < 4'(NP_LIMIT);
      requests_before <= {requests_before[ANSWER_CYCLES-2:0], pop_request};
      np_requests_before <= {np_requests_before[ANSWER_CYCLES-2:0], pop_request & pop_np_allowed};
    end
  end

  assign busy = popped | (context_count != 3'd0) | (walk_count != 3'd0);

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) pop_valid |-> |requests_before);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) pop_valid && pop_np |-> |np_requests_before);
  assert property (@(posedge gated_clock) disable iff (reset !== 1'b0) popped |-> walk_count < 3'(WALKS));
  assert property (@(posedge gated_clock) disable iff (reset !== 1'b0) popped |-> context_count < 3'(CONTEXTS));

endmodule
