// Behavioural model of the 128x64 register file macro
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write under the bit mask
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < 128; row++)
        memory[row] <= 'x;
    end else if (wen_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (wmask_in[bit_index] !== 1'b0)
          memory[waddr_in][bit_index] <= wmask_in[bit_index] ? wdata_in[bit_index] : 1'bx;
    end
  end

  // Read, unknown when a write to the same row is pending at this edge
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in)))
      rdata_out <= 'x;
    else if (ren_in && wen_in !== 1'b0 && waddr_in == raddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
