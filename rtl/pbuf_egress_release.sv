// Chunk release of one egress
//
// A ring holds the chunks in issue order. A chunk is freed once all its reads are issued and no
// bank still holds one of them ungranted, and the charge of its TLP goes back after the free of
// the TLP's last chunk has been taken. Each bank remembers which ring entry its read belongs to,
// since banks grant out of order.
module pbuf_egress_release
  import pbuf_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,

  // Entries from the read issue
  input  logic                 open,
  input  logic [CHUNK_W-1:0]   open_chunk,
  input  logic                 open_has_chunk,
  input  logic                 open_closed,
  input  logic                 open_last,
  input  logic [CHANNEL_W-1:0] open_src,
  input  logic [1:0]           open_class,
  input  logic [4:0]           open_charge,
  output logic                 open_room,
  input  logic                 close,
  input  logic [NUM_BANKS-1:0] read_issued,
  input  logic [NUM_BANKS-1:0] granted,

  // Buffer manager
  output logic                 free_valid,
  output logic [CHUNK_W-1:0]   free_chunk,
  input  logic                 free_ready,
  output logic                 done_valid,
  output logic [CHANNEL_W-1:0] done_src,
  output logic [1:0]           done_class,
  output logic [4:0]           done_chunks,
  input  logic                 done_ready,

  output logic                 busy
);

  localparam int ENTRIES = 4;

  logic [2:0] count;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] newest;
  logic [CHUNK_W-1:0] entry_chunk [ENTRIES];
  logic [ENTRIES-1:0] entry_has_chunk;
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] entry_last;
  logic [CHANNEL_W-1:0] entry_src [ENTRIES];
  logic [1:0] entry_class [ENTRIES];
  logic [4:0] entry_charge [ENTRIES];

  logic [NUM_BANKS-1:0] ungranted;
  logic [1:0] bank_entry [NUM_BANKS];
  logic head_waiting;
  logic head_ready;
  logic free_sent;
  logic launch_free;
  logic launch_done;
  logic retire;

  assign open_room = count < 3'(ENTRIES);
  assign newest = open ? write_index : write_index - 2'd1;

  // Ring
  always_ff @(posedge clock) begin
    if (open) begin
      entry_chunk[write_index] <= open_chunk;
      entry_has_chunk[write_index] <= open_has_chunk;
      entry_last[write_index] <= open_last;
      entry_src[write_index] <= open_src;
      entry_class[write_index] <= open_class;
      entry_charge[write_index] <= open_charge;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_closed <= '0;
    end else begin
      if (open)
        entry_closed[write_index] <= open_closed;
      if (close)
        entry_closed[newest] <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + 3'(open) - 3'(retire);
      write_index <= write_index + 2'(open);
      read_index <= read_index + 2'(retire);
    end
  end

  // Reads not yet granted, by bank
  always_ff @(posedge clock) begin
    if (reset)
      ungranted <= '0;
    else
      ungranted <= (ungranted & ~granted) | read_issued;
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < NUM_BANKS; b++)
      if (read_issued[b])
        bank_entry[b] <= newest;
  end

  always_comb begin
    head_waiting = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++)
      head_waiting = head_waiting | (ungranted[b] && bank_entry[b] == read_index);
  end

  assign head_ready = count != 3'd0 && entry_closed[read_index] && !head_waiting;

  // Free, then the charge once the free is taken
  assign launch_free = head_ready && entry_has_chunk[read_index] && !free_sent
                       && (!free_valid || free_ready);
  assign launch_done = head_ready && entry_last[read_index]
                       && (!entry_has_chunk[read_index] || (free_sent && !free_valid))
                       && (!done_valid || done_ready);
  assign retire = (launch_free && !entry_last[read_index]) || launch_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_sent <= 1'b0;
      free_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      if (retire)
        free_sent <= 1'b0;
      else if (launch_free)
        free_sent <= 1'b1;
      free_valid <= launch_free | (free_valid & !free_ready);
      done_valid <= launch_done | (done_valid & !done_ready);
    end
  end

  always_ff @(posedge clock) begin
    if (launch_free)
      free_chunk <= entry_chunk[read_index];
    if (launch_done) begin
      done_src <= entry_src[read_index];
      done_class <= entry_class[read_index];
      done_chunks <= entry_charge[read_index];
    end
  end

  assign busy = (count != 3'd0) | free_valid | done_valid | (|ungranted);

  // Checks
  assert property (@(posedge clock) disable iff (reset !== 1'b0) open |-> open_room);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) |(read_issued & ungranted) == 1'b0);
  assert property (@(posedge clock) disable iff (reset !== 1'b0) |(granted & ~ungranted) == 1'b0);

endmodule
