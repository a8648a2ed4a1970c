// Registered ready for one of several senders, chosen a cycle ahead
//
// Ready comes from a register, so it is chosen in the cycle before the transfer, from the valid
// bits as they were a cycle earlier. A sender whose valid was seen and that has had no ready
// since still holds its item and goes first. A sender that has just had a ready may have another
// item and is tried only when nobody is left waiting, so a lone sender can move one item a cycle.
module pbuf_bm_ready_arbiter #(
  parameter int PORTS = 4
) (
  input  logic clock,
  input  logic reset,
  input  logic [PORTS-1:0] valid,
  input  logic allow,
  output logic [PORTS-1:0] ready
);

  logic [PORTS-1:0] valid_seen;
  logic [PORTS-1:0] ready_last;
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] possible;
  logic [PORTS-1:0] requests;
  logic [PORTS-1:0] pick;
  logic [PORTS-1:0] last_grant;

  always_ff @(posedge clock) begin
    valid_seen <= valid;
    ready_last <= ready;
  end

  assign waiting = valid_seen & ~ready & ~ready_last;
  assign possible = valid_seen & ~waiting;
  assign requests = |waiting ? waiting : possible;

  pbuf_bm_rotate #(
    .WIDTH (PORTS)
  ) u_rotate (
    .requests (requests),
    .last     (last_grant),
    .pick     (pick)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= '0;
      last_grant <= PORTS'(1) << (PORTS - 1);
    end else begin
      ready <= allow ? pick : '0;
      if (allow && |pick)
        last_grant <= pick;
    end
  end

endmodule
