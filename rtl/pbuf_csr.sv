// Configuration registers, event counters and interrupt status of the block. The AXI4-Lite slave
// takes one access at a time, registering an offered request and raising ready for one cycle, and
// the access acts at that handshake edge. Registers are cfg_clock flops that the core reads
// directly, while counters and interrupt status are core_clock flops that a write reaches in the
// core cycle ending on its handshake edge. Whatever goes from core flops to the cfg side changes
// only on core edges that are not cfg_clock edges.
module pbuf_csr
  import pbuf_pkg::*;
(
  input  logic                                 cfg_clock,
  input  logic                                 cfg_reset,
  input  logic                                 cfg_early_reset,
  input  logic                                 core_clock,
  input  logic                                 core_reset,
  input  logic                                 core_phase,

  // Protection, strobes, address bits 1:0 and unused data bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          s_axil_awaddr,
  input  logic [2:0]                           s_axil_awprot,
  input  logic                                 s_axil_awvalid,
  output logic                                 s_axil_awready,
  input  logic [31:0]                          s_axil_wdata,
  input  logic [3:0]                           s_axil_wstrb,
  input  logic                                 s_axil_wvalid,
  output logic                                 s_axil_wready,
  output logic [1:0]                           s_axil_bresp,
  output logic                                 s_axil_bvalid,
  input  logic                                 s_axil_bready,
  input  logic [11:0]                          s_axil_araddr,
  input  logic [2:0]                           s_axil_arprot,
  input  logic                                 s_axil_arvalid,
  output logic                                 s_axil_arready,
  output logic [31:0]                          s_axil_rdata,
  output logic [1:0]                           s_axil_rresp,
  output logic                                 s_axil_rvalid,
  input  logic                                 s_axil_rready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 irq,

  output logic [NUM_CHANNELS-1:0][2:0]         mps,
  output logic [NUM_CHANNELS-1:0][2:0][5:0]    hdr_allot,
  output logic [NUM_CHANNELS-1:0][2:0][8:0]    chunk_allot,
  output logic [3:0]                           ecc_inject,
  input  logic                                 inject_taken,

  input  logic [NUM_CHANNELS-1:0][5:0]         in_event,
  input  logic [NUM_CHANNELS-1:0][4:0]         out_event,
  input  logic [NUM_CHANNELS-1:0]              halted,
  input  logic [NUM_CHANNELS-1:0]              accepting
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_MPS = 12'h010;
  localparam logic [11:0] ADDRESS_HDR_ALLOT = 12'h020;
  localparam logic [11:0] ADDRESS_CHUNK_ALLOT = 12'h030;
  localparam logic [11:0] ADDRESS_ECC_INJECT = 12'h040;
  localparam logic [11:0] ADDRESS_IN_COUNT = 12'h100;
  localparam logic [11:0] ADDRESS_OUT_COUNT = 12'h200;

  localparam logic [7:0] VERSION = 8'd1;
  localparam logic [8:0] CHUNK_SHARE = 9'(4 * NUM_BANKS - 2);

  logic                                slave_idle;
  logic                                write_offered;
  logic                                write_start;
  logic                                read_start;
  logic                                write_ready;
  logic                                write_taken;
  logic                                read_ready;
  logic                                write_response;
  logic                                read_response;
  logic [11:2]                         write_address;
  logic [28:0]                         write_data;
  logic [11:2]                         read_address;
  logic [31:0]                         read_data_core;
  logic [31:0]                         read_data;
  logic [31:0]                         read_value;

  logic [15:0]                         irq_enable;
  logic [3:0]                          ecc_inject_register;
  logic                                inject_seen;
  logic                                inject_passed;

  logic                                core_write;
  logic                                in_count_write;
  logic                                out_count_write;
  logic [15:0]                         irq_event;
  logic [15:0]                         irq_event_last;
  logic [15:0]                         irq_clear;
  logic [15:0]                         irq_status;
  logic                                irq_request;
  logic                                irq_register;
  logic [8:0]                          status;
  logic [NUM_CHANNELS-1:0][7:0][15:0]  in_count;
  logic [NUM_CHANNELS-1:0][7:0][15:0]  out_count;

  // AXI4-Lite handshakes
  assign slave_idle = !write_ready && !read_ready && !write_response && !read_response;
  assign write_offered = s_axil_awvalid && s_axil_wvalid;
  assign write_start = slave_idle && write_offered;
  assign read_start = slave_idle && !write_offered && s_axil_arvalid;

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= write_start;
      read_ready <= read_start;

      if (write_ready)
        write_response <= 1'b1;
      else if (s_axil_bready)
        write_response <= 1'b0;

      if (read_ready)
        read_response <= 1'b1;
      else if (s_axil_rready)
        read_response <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (write_start) begin
      write_address <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata[28:0];
    end

    if (read_start)
      read_address <= s_axil_araddr[11:2];
  end

  // The read data is taken on the core edge in the middle of the cycle in which arready is high,
  // so it is steady at the handshake edge. In simulation cfg_clock rises after the core flops of
  // a common edge have changed, and a cfg flop would see counts of the wrong cycle.
  always_ff @(posedge core_clock) begin
    if (read_ready && !core_phase)
      read_data_core <= read_value;
  end

  // The pins take their data from a cfg_clock flop, so the output budget counts from cfg_clk
  always_ff @(posedge cfg_clock) begin
    if (s_axil_arready)
      read_data <= read_data_core;
  end

  // Ready and valid are masked through the whole reset, also in its first cycle, when the flops
  // still hold their old values. At the pins they are also masked from the moment cfg_rst_n
  // falls, because the flops see no cfg_clock edge while the divider is held at power-up.
  // The early reset stays off write_taken, which reaches core flops.
  assign write_taken = write_ready && !cfg_reset;
  assign s_axil_awready = write_taken && !cfg_early_reset;
  assign s_axil_wready = write_taken && !cfg_early_reset;
  assign s_axil_bvalid = write_response && !cfg_reset && !cfg_early_reset;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready && !cfg_reset && !cfg_early_reset;
  assign s_axil_rvalid = read_response && !cfg_reset && !cfg_early_reset;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = 2'b00;

  // Configuration registers
  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      irq_enable <= '0;
      for (int j = 0; j < NUM_CHANNELS; j++)
        mps[j] <= 3'd2;
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        hdr_allot[i] <= {6'd5, 6'd3, 6'd7};
        chunk_allot[i] <= {CHUNK_SHARE, 9'd4, CHUNK_SHARE};
      end
    end else if (write_ready) begin
      if (write_address[11:2] == ADDRESS_IRQ_ENABLE[11:2])
        irq_enable <= write_data[15:0];

      if (write_address[11:4] == ADDRESS_MPS[11:4])
        mps[write_address[3:2]] <= write_data[2:0];

      if (write_address[11:4] == ADDRESS_HDR_ALLOT[11:4])
        hdr_allot[write_address[3:2]] <= {write_data[21:16], write_data[13:8], write_data[5:0]};

      if (write_address[11:4] == ADDRESS_CHUNK_ALLOT[11:4])
        chunk_allot[write_address[3:2]] <= {write_data[28:20], write_data[18:10], write_data[8:0]};
    end
  end

  // Error injection
  // A write in the same cycle as a taken injection wins, since it arms a new one.
  always_ff @(posedge cfg_clock) begin
    if (cfg_reset)
      ecc_inject_register <= '0;
    else if (write_ready && write_address[11:2] == ADDRESS_ECC_INJECT[11:2])
      ecc_inject_register <= write_data[3:0];
    else if (inject_passed)
      ecc_inject_register[1:0] <= 2'b00;
  end

  // A take reaches the cfg side through inject_passed, which changes only on core edges that are not
  // cfg_clock edges. It is then steady at every cfg_clock edge, also in simulation, where cfg_clock
  // rises after the core flops of the same edge have taken their new values.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      inject_seen <= 1'b0;
      inject_passed <= 1'b0;
    end else if (!core_phase) begin
      inject_passed <= inject_seen || inject_taken;
      inject_seen <= 1'b0;
    end else begin
      inject_seen <= inject_seen || inject_taken;
    end
  end

  // The armed bits are masked at once, so the ingress never takes one injection twice
  assign ecc_inject = {ecc_inject_register[3:2], ecc_inject_register[1:0] & ~{2{inject_seen || inject_passed}}};

  // Write strobe in the core
  // write_taken is high for one cfg_clock cycle, so the phase selects exactly one core cycle, the
  // one that ends on the handshake edge.
  assign core_write = write_taken && core_phase;
  assign in_count_write = core_write && write_address[11:7] == ADDRESS_IN_COUNT[11:7];
  assign out_count_write = core_write && write_address[11:7] == ADDRESS_OUT_COUNT[11:7];

  // Event counters
  for (genvar i = 0; i < NUM_CHANNELS; i++) begin : g_channel
    for (genvar n = 0; n < 8; n++) begin : g_in
      if (n < 6) begin : g_used
        pbuf_csr_counter u_counter (
          .clock(core_clock),
          .reset(core_reset),
          .clear(in_count_write && write_address[6:2] == 5'(8 * i + n)),
          .event_pulse(in_event[i][n]),
          .count(in_count[i][n])
        );
      end else begin : g_unused
        assign in_count[i][n] = '0;
      end
    end

    for (genvar n = 0; n < 8; n++) begin : g_out
      if (n < 5) begin : g_used
        pbuf_csr_counter u_counter (
          .clock(core_clock),
          .reset(core_reset),
          .clear(out_count_write && write_address[6:2] == 5'(8 * i + n)),
          .event_pulse(out_event[i][n]),
          .count(out_count[i][n])
        );
      end else begin : g_unused
        assign out_count[i][n] = '0;
      end
    end

    assign irq_event[i] = in_event[i][5];
    assign irq_event[4 + i] = out_event[i][3];
    assign irq_event[8 + i] = out_event[i][4];
    assign irq_event[12 + i] = in_event[i][4];
  end

  // Interrupt status
  // A W1C write spares the events of the cfg_clock cycle that ends on its handshake edge, so an
  // event that software could not yet have seen is never cleared.
  assign irq_clear = (core_write && write_address[11:2] == ADDRESS_IRQ_STATUS[11:2]) ? write_data[15:0] & ~irq_event_last : '0;

  always_ff @(posedge core_clock) begin
    irq_event_last <= irq_event;

    if (cfg_reset)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_event;
  end

  always_ff @(posedge core_clock) begin
    if (cfg_reset)
      irq_request <= 1'b0;
    else if (!core_phase)
      irq_request <= |(irq_status & irq_enable);
  end

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset)
      irq_register <= 1'b0;
    else
      irq_register <= irq_request;
  end

  assign irq = irq_register && !cfg_reset && !cfg_early_reset;

  // Core status
  always_ff @(posedge core_clock) begin
    if (core_reset)
      status <= '0;
    else
      status <= {1'b1, accepting, halted};
  end

  // Read data
  always_comb begin
    read_value = '0;

    if (read_address[11:2] == ADDRESS_ID[11:2])
      read_value = {16'h5042, VERSION, 8'(NUM_BANKS)};

    if (read_address[11:2] == ADDRESS_STATUS[11:2])
      read_value = {23'b0, status};

    if (read_address[11:2] == ADDRESS_IRQ_STATUS[11:2])
      read_value = {16'b0, irq_status};

    if (read_address[11:2] == ADDRESS_IRQ_ENABLE[11:2])
      read_value = {16'b0, irq_enable};

    if (read_address[11:4] == ADDRESS_MPS[11:4])
      read_value = {29'b0, mps[read_address[3:2]]};

    if (read_address[11:4] == ADDRESS_HDR_ALLOT[11:4])
      read_value = {10'b0, hdr_allot[read_address[3:2]][2], 2'b0, hdr_allot[read_address[3:2]][1], 2'b0, hdr_allot[read_address[3:2]][0]};

    if (read_address[11:4] == ADDRESS_CHUNK_ALLOT[11:4])
      read_value = {3'b0, chunk_allot[read_address[3:2]][2], 1'b0, chunk_allot[read_address[3:2]][1], 1'b0, chunk_allot[read_address[3:2]][0]};

    if (read_address[11:2] == ADDRESS_ECC_INJECT[11:2])
      read_value = {28'b0, ecc_inject_register};

    if (read_address[11:7] == ADDRESS_IN_COUNT[11:7])
      read_value = {16'b0, in_count[read_address[6:5]][read_address[4:2]]};

    if (read_address[11:7] == ADDRESS_OUT_COUNT[11:7])
      read_value = {16'b0, out_count[read_address[6:5]][read_address[4:2]]};
  end

endmodule
