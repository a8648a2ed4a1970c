// Ready arbiter with bit 1 of ~ready_last stuck at 1 in waiting, for its unit bench to catch
module pbuf_bm_ready_arbiter_unfair #(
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

  assign waiting = valid_seen & ~ready & (~ready_last | PORTS'(2));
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
