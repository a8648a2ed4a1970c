// Behavioural model of the 256x256 single-port SRAM macro
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // Unknown commands spoil what they could have touched
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in)) begin
      rd_out <= 'x;
    end else if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0)
          for (int row = 0; row < 256; row++)
            memory[row] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
