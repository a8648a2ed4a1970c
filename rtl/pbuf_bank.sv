// One buffer bank: request slots, arbiter, data and check-bit SRAMs, syndromes, output register
//
// Every ingress and egress owns one slot here, loaded from its request bus when the bus selects
// this bank. Each cycle the arbiter grants one valid slot, urgent writers first, by rotating
// priority; the grant register drives the SRAM pins in the next cycle, and a read comes out of
// the output register three cycles after its grant, with the SEC-DED syndromes in place of the
// stored check bits. The SRAM pipeline runs on a gated clock.
module pbuf_bank
  import pbuf_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  // Writes from the ingress channels
  input  logic [NUM_CHANNELS-1:0]                wr_valid,
  input  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] wr_bank_select,
  input  logic [NUM_CHANNELS-1:0][ROW_W-1:0]     wr_row,
  input  logic [NUM_CHANNELS-1:0][DATA_W-1:0]    wr_data,
  input  logic [NUM_CHANNELS-1:0][CHECK_W-1:0]   wr_check,
  input  logic [NUM_CHANNELS-1:0]                wr_urgent,
  output logic [NUM_CHANNELS-1:0]                wr_done,

  // Reads from the egress channels
  input  logic [NUM_CHANNELS-1:0]                rd_valid,
  input  logic [NUM_CHANNELS-1:0][NUM_BANKS-1:0] rd_bank_select,
  input  logic [NUM_CHANNELS-1:0][ROW_W-1:0]     rd_row,
  output logic [NUM_CHANNELS-1:0]                rd_done,

  // Read beat to all egress channels
  output logic                 out_valid,
  output logic [CHANNEL_W-1:0] out_egress,
  output logic [DATA_W-1:0]    out_data,
  output logic [CHECK_W-1:0]   out_check
);

  localparam int SLOTS = 2 * NUM_CHANNELS;

  logic gated_clock;
  logic clock_enable;
  logic arriving;

  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][ROW_W-1:0] slot_row;
  logic [NUM_CHANNELS-1:0][DATA_W-1:0] slot_data;
  logic [NUM_CHANNELS-1:0][CHECK_W-1:0] slot_check;
  logic [NUM_CHANNELS-1:0] urgent;

  logic [SLOTS-1:0] requests;
  logic [SLOTS-1:0] urgent_requests;
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] urgent_grant;
  logic [SLOTS-1:0] any_grant;
  logic [SLOTS-1:0] grant_next;
  logic [SLOTS-1:0] last_grant;
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] done;
  logic command_valid;
  logic command_write;

  logic [ROW_W-1:0] sram_address;
  logic [DATA_W-1:0] sram_write_data;
  logic [CHECK_W-1:0] sram_write_check;
  logic [DATA_W-1:0] sram_read_data;
  logic [CHECK_W-1:0] sram_read_check;
  logic [CHECK_W-1:0] read_syndrome;

  logic read_pending;
  logic [CHANNEL_W-1:0] granted_egress;
  logic [CHANNEL_W-1:0] read_egress;

  function automatic logic [SLOTS-1:0] first_request(input logic [SLOTS-1:0] pending);
    logic [SLOTS-1:0] first;
    logic found;
    first = '0;
    found = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      first[k] = pending[k] & !found;
      found = found | pending[k];
    end
    return first;
  endfunction

  function automatic logic [SLOTS-1:0] rotate_grant(input logic [SLOTS-1:0] candidates,
                                                     input logic [SLOTS-1:0] later);
    if (|(candidates & later))
      return first_request(candidates & later);
    return first_request(candidates);
  endfunction

  function automatic logic [SLOTS-1:0] slots_after(input logic [SLOTS-1:0] last);
    logic [SLOTS-1:0] after;
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      after[k] = seen;
      seen = seen | last[k];
    end
    return after;
  endfunction

  // Slot load
  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      load[i] = wr_valid[i] & wr_bank_select[i][BANK_INDEX];
      load[NUM_CHANNELS + i] = rd_valid[i] & rd_bank_select[i][BANK_INDEX];
    end
  end

  // Request slots, on the free clock because a request is seen only in the cycle it loads
  always_ff @(posedge clock) begin
    if (reset)
      slot_valid <= '0;
    else
      slot_valid <= load | (slot_valid & ~grant);
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      if (load[i]) begin
        slot_row[i] <= wr_row[i];
        slot_data[i] <= wr_data[i];
        slot_check[i] <= wr_check[i];
      end
      if (load[NUM_CHANNELS + i])
        slot_row[NUM_CHANNELS + i] <= rd_row[i];
    end
  end

  always_ff @(posedge clock)
    urgent <= wr_urgent;

  // Clock enable for the next cycle. A slot stays valid through the cycle after its grant, which
  // covers the SRAM command, and read_pending covers the last edge of the output register.
  assign arriving = |load;

  always_ff @(posedge clock)
    clock_enable <= arriving | (|slot_valid) | read_pending;

  // Gated clock, forced on in reset so that an idle bank still takes the reset
  pbuf_clock_gate u_clock_gate (
    .clock        (clock),
    .enable       (clock_enable | reset),
    .test_enable  (scan_enable),
    .gated_clock  (gated_clock)
  );

  // Request decode. A slot granted in the previous cycle is still marked valid until the end of
  // this one, so the grant register masks it.
  always_comb begin
    requests = slot_valid & ~grant;
    urgent_requests = '0;
    urgent_requests[NUM_CHANNELS-1:0] = requests[NUM_CHANNELS-1:0] & urgent;
  end

  // Rotating priority, starting after the last grant, for urgent writers and for all slots side by
  // side
  always_comb begin
    after_last = slots_after(last_grant);
    urgent_grant = rotate_grant(urgent_requests, after_last);
    any_grant = rotate_grant(requests, after_last);
    grant_next = |urgent_requests ? urgent_grant : any_grant;
  end

  // Grant, done and SRAM command. done and the command repeat the grant on flops of their own, so
  // that the wires back to the requesters and the SRAM enable do not wait for the buffer tree of
  // the grant, which selects 296 bits.
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      grant <= '0;
      done <= '0;
      command_valid <= 1'b0;
      command_write <= 1'b0;
      last_grant <= SLOTS'(1) << (SLOTS - 1);
    end else begin
      grant <= grant_next;
      done <= grant_next;
      command_valid <= |grant_next;
      command_write <= |grant_next[NUM_CHANNELS-1:0];
      if (|grant_next)
        last_grant <= grant_next;
    end
  end

  assign wr_done = done[NUM_CHANNELS-1:0];
  assign rd_done = done[SLOTS-1:NUM_CHANNELS];

  // SRAM address and write data
  always_comb begin
    sram_address = '0;
    sram_write_data = '0;
    sram_write_check = '0;
    for (int k = 0; k < SLOTS; k++)
      sram_address = sram_address | ({ROW_W{grant[k]}} & slot_row[k]);
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      sram_write_data = sram_write_data | ({DATA_W{grant[i]}} & slot_data[i]);
      sram_write_check = sram_write_check | ({CHECK_W{grant[i]}} & slot_check[i]);
    end
  end

  pbuf_sram_256x256 u_data (
    .clock      (gated_clock),
    .enable     (command_valid),
    .write      (command_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  pbuf_sram_256x32 u_check (
    .clock      (gated_clock),
    .enable     (command_valid),
    .write      (command_write),
    .address    (sram_address),
    .write_data (sram_write_check),
    .read_data  (sram_read_check)
  );

  // Syndromes beside the SRAM read, which leaves the egress decode only the correction
  pbuf_secded_syndrome u_syndrome (
    .data     (sram_read_data),
    .check    (sram_read_check),
    .syndrome (read_syndrome)
  );

  // Read pipeline
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_pending <= command_valid & !command_write;
      out_valid <= read_pending;
    end
  end

  always_comb begin
    granted_egress = '0;
    for (int j = 0; j < NUM_CHANNELS; j++)
      granted_egress = granted_egress | ({CHANNEL_W{grant[NUM_CHANNELS + j]}} & CHANNEL_W'(j));
  end

  always_ff @(posedge gated_clock) begin
    read_egress <= granted_egress;
    out_egress <= read_egress;
    out_data <= sram_read_data;
    out_check <= read_syndrome;
  end

endmodule
