// Single-port 256x256 SRAM
module pbuf_sram_256x256 (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // A single port cannot meet itself, so only the command is checked
  command_known: assert property (@(posedge clock) enable |-> !$isunknown({write, address}))
    else $error("pbuf_sram_256x256: unknown command or address");

endmodule
