// Two-clock 32x46 register file, one write port and one read port
module pbuf_rf_32x46 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

  // The clocks are unrelated, so each edge checks the other port's command as it stands then.
  read_meets_write: assert property (@(posedge read_clock) read_enable && write_enable |-> read_address != write_address)
    else $error("pbuf_rf_32x46: read meets a write at address %0d", read_address);

  write_meets_read: assert property (@(posedge write_clock) read_enable && write_enable |-> read_address != write_address)
    else $error("pbuf_rf_32x46: write meets a read at address %0d", write_address);

  command_known: assert property (@(posedge write_clock) write_enable |-> !$isunknown(write_address))
    else $error("pbuf_rf_32x46: unknown write address");

endmodule
