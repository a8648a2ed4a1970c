// SEC-DED syndrome of a beat as read, Hsiao (72,64) code per 64-bit word
module pbuf_secded_syndrome
  import pbuf_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [CHECK_W-1:0] syndrome
);

  logic [CHECK_W-1:0] data_check;

  // Check bits of the data as read, from the same matrix as at the write
  pbuf_secded_encode u_encode (
    .data  (data),
    .check (data_check)
  );

  assign syndrome = data_check ^ check;

endmodule
