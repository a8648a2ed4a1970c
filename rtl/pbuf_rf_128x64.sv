// 128x64 register file with a bit write mask, one write port and one read port on one clock
module pbuf_rf_128x64 (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  read_meets_write: assert property (@(posedge clock) read_enable && write_enable |-> read_address != write_address)
    else $error("pbuf_rf_128x64: read meets a write at address %0d", read_address);

  command_known: assert property (@(posedge clock) write_enable |-> !$isunknown(write_address))
    else $error("pbuf_rf_128x64: unknown write address");

endmodule
