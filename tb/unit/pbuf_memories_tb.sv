// Unit testbench of the memory wrappers on the macro models. With +collide the register files
// are given one read and write on the same row, and the run must fail on the wrapper check.
module pbuf_memories_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CYCLES = 4000;

  logic clock = 1'b0;
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  int errors;
  int reads_checked;
  bit collide;

  always #333 clock = !clock;
  always #500 write_clock = !write_clock;

  initial begin
    #123;
    forever #350 read_clock = !read_clock;
  end

  // Single-port SRAMs
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] wide_read_data;
  logic [31:0]  narrow_read_data;
  logic [255:0] sram_reference [256];
  bit           sram_written [256];
  logic [255:0] wide_expected;
  logic [31:0]  narrow_expected;

  pbuf_sram_256x256 u_wide (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (wide_read_data)
  );

  pbuf_sram_256x32 u_narrow (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[31:0]),
    .read_data  (narrow_read_data)
  );

  // Read data follows the edge that takes the address and holds until the next read
  always @(posedge clock) begin
    #1;
    if (!$isunknown(wide_expected)) begin
      if (wide_read_data !== wide_expected || narrow_read_data !== narrow_expected) begin
        $error("SRAM read data %h / %h, expected %h / %h", wide_read_data[31:0], narrow_read_data,
               wide_expected[31:0], narrow_expected);
        errors = errors + 1;
      end
      reads_checked = reads_checked + 1;
    end
  end

  always @(posedge clock) begin
    if (sram_enable && sram_write) begin
      sram_reference[sram_address] = sram_write_data;
      sram_written[sram_address] = 1'b1;
    end else if (sram_enable) begin
      wide_expected = sram_written[sram_address] ? sram_reference[sram_address] : 'x;
      narrow_expected = wide_expected[31:0];
    end

    sram_enable <= $urandom_range(3) != 0;
    sram_write <= 1'($urandom);
    sram_address <= {4'b0000, 4'($urandom)};
    sram_write_data <= {8{$urandom}};
  end

  // Two-clock 32x46 register file. Each port steers clear of the row the other port holds, so
  // a read never meets a write.
  logic        rf_write_enable;
  logic [4:0]  rf_write_address;
  logic [45:0] rf_write_data;
  logic        rf_read_enable;
  logic [4:0]  rf_read_address;
  logic [45:0] rf_read_data;
  logic [45:0] rf_reference [32];
  bit          rf_written [32];
  logic [45:0] rf_expected;

  pbuf_rf_32x46 u_fifo_rf (
    .write_clock   (write_clock),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .read_clock    (read_clock),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data)
  );

  always @(posedge write_clock) begin
    logic [4:0] address;
    if (rf_write_enable) begin
      rf_reference[rf_write_address] = rf_write_data;
      rf_written[rf_write_address] = 1'b1;
    end
    do
      address = 5'($urandom);
    while (rf_read_enable === 1'b1 && address == rf_read_address);
    rf_write_enable <= 1'($urandom);
    rf_write_address <= address;
    rf_write_data <= {$urandom, $urandom};
  end

  always @(posedge read_clock) begin
    logic [4:0] address;
    if (rf_read_enable)
      rf_expected = rf_written[rf_read_address] ? rf_reference[rf_read_address] : 'x;
    #1;
    if (!$isunknown(rf_expected)) begin
      if (rf_read_data !== rf_expected) begin
        $error("32x46 read data %h, expected %h", rf_read_data, rf_expected);
        errors = errors + 1;
      end
      reads_checked = reads_checked + 1;
    end
    do
      address = 5'($urandom);
    while (rf_write_enable === 1'b1 && address == rf_write_address && !collide);
    if (collide && rf_write_enable === 1'b1)
      address = rf_write_address;
    rf_read_enable <= 1'($urandom);
    rf_read_address <= address;
  end

  // 128x64 register file with its bit write mask
  logic        mask_write_enable;
  logic [6:0]  mask_write_address;
  logic [63:0] mask_write_mask;
  logic [63:0] mask_write_data;
  logic        mask_read_enable;
  logic [6:0]  mask_read_address;
  logic [63:0] mask_read_data;
  logic [63:0] mask_reference [128];
  logic [63:0] mask_expected;
  int          fill_row;

  pbuf_rf_128x64 u_link_rf (
    .clock         (clock),
    .write_enable  (mask_write_enable),
    .write_address (mask_write_address),
    .write_mask    (mask_write_mask),
    .write_data    (mask_write_data),
    .read_enable   (mask_read_enable),
    .read_address  (mask_read_address),
    .read_data     (mask_read_data)
  );

  always @(posedge clock) begin
    logic [6:0] write_address;
    logic [6:0] read_address;
    bit write_enable;
    bit read_enable;

    if (mask_read_enable)
      mask_expected = mask_reference[mask_read_address];
    if (mask_write_enable)
      for (int b = 0; b < 64; b++)
        if (mask_write_mask[b])
          mask_reference[mask_write_address][b] = mask_write_data[b];

    #1;
    if (!$isunknown(mask_expected)) begin
      if (mask_read_data !== mask_expected) begin
        $error("128x64 read data %h, expected %h", mask_read_data, mask_expected);
        errors = errors + 1;
      end
      reads_checked = reads_checked + 1;
    end

    // Whole rows first, so that masked writes land on known contents
    write_enable = 1'($urandom) || fill_row < 8;
    read_enable = 1'($urandom) && fill_row >= 8;
    write_address = fill_row < 8 ? 7'(fill_row) : {4'b0000, 3'($urandom)};
    read_address = {4'b0000, 3'($urandom)};
    if (write_enable && read_enable && read_address == write_address && !collide)
      read_address = read_address + 7'd1;
    mask_write_enable <= write_enable;
    mask_read_enable <= read_enable;
    mask_write_address <= write_address;
    mask_read_address <= read_address;
    mask_write_mask <= fill_row < 8 ? '1 : {$urandom, $urandom};
    mask_write_data <= {$urandom, $urandom};
    fill_row = fill_row + 1;
  end

  initial begin
    errors = 0;
    reads_checked = 0;
    collide = $test$plusargs("collide");
    wide_expected = 'x;
    narrow_expected = 'x;
    rf_expected = 'x;

    fill_row = 0;
    mask_write_enable = 1'b0;
    mask_read_enable = 1'b0;
    sram_enable = 1'b0;
    rf_write_enable = 1'b0;
    rf_read_enable = 1'b0;
    mask_expected = 'x;
    for (int row = 0; row < 128; row++)
      mask_reference[row] = 'x;

    repeat (CYCLES) @(posedge clock);

    if (reads_checked < 3 * CYCLES / 2) begin
      $error("only %0d reads checked", reads_checked);
      errors = errors + 1;
    end

    $display("pbuf_memories_tb: %0d reads checked", reads_checked);
    if (errors == 0)
      $display("PASS pbuf_memories_tb");
    else
      $display("FAIL pbuf_memories_tb: %0d errors", errors);
    $finish;
  end

endmodule
