// Event counter, 16 bits, saturating
module pbuf_csr_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [15:0] count
);

  always_ff @(posedge clock) begin
    if (reset || clear)
      count <= '0;
    else if (event_pulse && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
