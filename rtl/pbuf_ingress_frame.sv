// Frame checks of one ingress channel, one FIFO word at a time
//
// A sop word opens a TLP and its header gives the expected beat count and last DW; the TLP then
// ends at its eop, at a cut by the next sop, at a halt or at a channel reset. Each decision leaves
// as a token for the realignment stage (open a TLP, store this beat, end the TLP with its outcome)
// and as an event pulse, and a one-beat TLP with abort as its event alone. A header parity error
// or a lost word halts the channel. The parity of the other words is merged into the TLP's poison
// a stage later, where the results are registered, and the poisoned event comes back from there.
// The stored event comes back from there too, since that stage stores a TLP only within the chunk
// credits that its link holds. A TLP that arrives whole beyond them halts the channel two edges
// after that stage closes it; the TLP then in progress stays open until the channel's reset.
module pbuf_ingress_frame
  import pbuf_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         flushing,
  input  logic                         rx_reset,
  input  logic [NUM_CHANNELS-1:0][2:0] mps,

  input  logic                         word_valid,
  input  logic [31:0]                  word_dw0,
  // Parity results of words 0 and 1, which hold header DWs in a sop word
  input  logic [1:0]                   word_error,
  input  logic                         word_sop,
  input  logic                         word_eop,
  input  logic                         word_abort,
  input  logic                         word_lost,
  input  logic [2:0]                   word_end_dw,
  input  logic [CHANNEL_W-1:0]         word_dest,
  output logic                         word_taken,

  input  logic                         token_ready,
  output logic                         token_valid,
  output logic                         token_sop,
  output logic                         token_data,
  output logic                         token_close,
  output logic                         token_store,
  output logic                         token_return,
  output logic                         token_header4,
  output logic                         token_long,

  input  logic                         poisoned_event,
  input  logic                         stored_event,
  input  logic                         over_halt,
  output logic                         halted,
  output logic                         halt_pending,
  output logic [5:0]                   events
);

  typedef enum logic [1:0] {
    MODE_STORE,
    MODE_MPS,
    MODE_MALFORMED
  } mode_t;

  localparam int EVENT_STORED = 0;
  localparam int EVENT_MPS = 1;
  localparam int EVENT_MALFORMED = 2;
  localparam int EVENT_ABORT = 3;
  localparam int EVENT_POISONED = 4;
  localparam int EVENT_HALT = 5;

  logic [2:0] fmt;
  logic [10:0] payload;
  logic [10:0] total_dws;
  logic [7:0] total_beats;
  logic [2:0] last_dw;
  logic oversize;
  logic header_error;
  logic malformed_drop;
  logic body_free;

  logic in_tlp;
  mode_t mode;
  mode_t mode_next;
  logic [7:0] beats_left;
  logic [7:0] beats_left_next;
  logic [2:0] expect_end;
  logic [2:0] expect_end_next;
  logic header4;
  logic in_tlp_next;
  logic halted_next;
  logic [5:0] events_next;

  // Header of a sop word
  assign fmt = word_dw0[DW0_FMT +: 3];
  assign payload = payload_dws(fmt, word_dw0[DW0_LENGTH +: 10]);
  assign total_dws = payload + (fmt[0] ? 11'd4 : 11'd3) + {10'd0, word_dw0[DW0_TD]};
  assign total_beats = 8'((total_dws + 11'd7) >> 3);
  assign last_dw = 3'(total_dws - 11'd1);
  assign oversize = payload > mps_dws(mps[word_dest]);

  // Header size of the TLP that the word belongs to
  assign token_header4 = word_sop ? fmt[0] : header4;

  // A TLP of three beats or more, whose first stored beat comes before its eop
  assign token_long = total_beats > 8'd2;

  assign header_error = word_error[0] | word_error[1];

  // Count of a TLP that was already being dropped
  assign malformed_drop = mode != MODE_MPS;

  // Whether the word is taken. Its control bits come late from the FIFO's register files, so they
  // only select among terms of the registered state.
  assign body_free = !word_eop && (mode != MODE_STORE || beats_left == 8'd1);

  always_comb begin
    if (flushing || !word_valid)
      word_taken = 1'b0;
    else if (halted)
      word_taken = 1'b1;
    else if (word_lost)
      word_taken = !in_tlp || token_ready;
    else if (word_sop && word_eop && word_abort)
      word_taken = !in_tlp;
    else if (word_sop)
      word_taken = !in_tlp && token_ready;
    else
      word_taken = !in_tlp || body_free || token_ready;
  end

  always_comb begin
    token_valid = 1'b0;
    token_sop = 1'b0;
    token_data = 1'b0;
    token_close = 1'b0;
    token_store = 1'b0;
    token_return = 1'b0;
    in_tlp_next = in_tlp;
    halted_next = halted;
    mode_next = mode;
    beats_left_next = beats_left;
    expect_end_next = expect_end;
    events_next = '0;

    if (flushing) begin
      // Channel reset: the TLP in progress ends without credit return, and the flush empties the
      // FIFO without pops
      if (rx_reset)
        halted_next = 1'b0;
      if (in_tlp && token_ready) begin
        token_valid = 1'b1;
        token_close = 1'b1;
        in_tlp_next = 1'b0;
      end
    end else if (word_valid && !halted) begin
      if (word_lost) begin
        // Halt: the TLP in progress ends without credit return, this word has no charge
        if (!in_tlp || token_ready) begin
          token_valid = in_tlp;
          token_close = in_tlp;
          in_tlp_next = 1'b0;
          halted_next = 1'b1;
          events_next[EVENT_HALT] = 1'b1;
        end
      end else if (word_sop && in_tlp) begin
        // A sop inside a TLP ends that TLP first, cut or, before a header parity error, without
        // credit return; the word is taken in the next cycle. Whether a word is taken never waits
        // for parity.
        if (token_ready) begin
          token_valid = 1'b1;
          token_close = 1'b1;
          token_return = !header_error;
          in_tlp_next = 1'b0;
          events_next[EVENT_MPS] = !header_error && !malformed_drop;
          events_next[EVENT_MALFORMED] = !header_error && malformed_drop;
        end
      end else if (word_sop) begin
        // A one-beat TLP with abort returns nothing and stores nothing, so it needs no token and
        // is taken without waiting for stage B. A run of them then keeps up with the link.
        if (token_ready || (word_eop && word_abort)) begin
          token_valid = !(word_eop && word_abort);
          token_sop = 1'b1;
          if (word_eop) begin
            token_close = 1'b1;
            if (oversize) begin
              token_return = !word_abort;
              events_next[EVENT_MPS] = 1'b1;
            end else if (total_beats != 8'd1 || word_end_dw != last_dw) begin
              token_return = !word_abort;
              events_next[EVENT_MALFORMED] = 1'b1;
            end else if (word_abort) begin
              events_next[EVENT_ABORT] = 1'b1;
            end else begin
              token_data = 1'b1;
              token_store = 1'b1;
            end
          end else begin
            in_tlp_next = 1'b1;
            beats_left_next = total_beats - 8'd1;
            expect_end_next = last_dw;
            if (oversize) begin
              mode_next = MODE_MPS;
            end else if (total_beats == 8'd1) begin
              mode_next = MODE_MALFORMED;
            end else begin
              mode_next = MODE_STORE;
              token_data = 1'b1;
            end
          end

          // A header parity error halts instead; the header cannot be trusted, so the word has no
          // charge. Applied last, so that parity meets only these few gates.
          if (header_error) begin
            token_valid = 1'b0;
            in_tlp_next = 1'b0;
            halted_next = 1'b1;
            events_next = 6'(1) << EVENT_HALT;
          end
        end
      end else if (!in_tlp) begin
        // Stray beat
        events_next[EVENT_MALFORMED] = 1'b1;
      end else if (mode != MODE_STORE) begin
        // Dropped TLP: discard up to its eop, which ends it
        if (word_eop && token_ready) begin
          token_valid = 1'b1;
          token_close = 1'b1;
          token_return = !word_abort;
          in_tlp_next = 1'b0;
          events_next[EVENT_MPS] = !malformed_drop;
          events_next[EVENT_MALFORMED] = malformed_drop;
        end
      end else if (word_eop) begin
        if (token_ready) begin
          token_valid = 1'b1;
          token_close = 1'b1;
          in_tlp_next = 1'b0;
          if (beats_left != 8'd1 || word_end_dw != expect_end) begin
            token_return = !word_abort;
            events_next[EVENT_MALFORMED] = 1'b1;
          end else if (word_abort) begin
            events_next[EVENT_ABORT] = 1'b1;
          end else begin
            token_data = 1'b1;
            token_store = 1'b1;
          end
        end
      end else if (beats_left == 8'd1) begin
        // Longer than its Length: store nothing more, drop at its end
        mode_next = MODE_MALFORMED;
      end else if (token_ready) begin
        token_valid = 1'b1;
        token_data = 1'b1;
        beats_left_next = beats_left - 8'd1;
      end
    end

    events_next[EVENT_STORED] = stored_event;
    events_next[EVENT_POISONED] = poisoned_event;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      in_tlp <= 1'b0;
      halted <= 1'b0;
      halt_pending <= 1'b0;
      mode <= MODE_STORE;
      events <= '0;
    end else begin
      in_tlp <= in_tlp_next;
      // A halt for a TLP beyond the credits is applied here, behind the late terms of the word
      // decisions; a halt that the word decisions raise in the same cycle is the same halt.
      halted <= halted_next || (halt_pending && !flushing);
      halt_pending <= over_halt && !flushing && !halted;
      mode <= mode_next;
      events <= events_next | (6'(halt_pending && !flushing && !halted) << EVENT_HALT);
    end
  end

  always_ff @(posedge clock) begin
    beats_left <= beats_left_next;
    expect_end <= expect_end_next;
    if (word_taken)
      header4 <= token_header4;
  end

endmodule
