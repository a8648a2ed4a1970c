Sign-off timing of the routed layouts
=====================================

``signoff run signoff/nanded_pbuf.toml --only slack,clocks,electrical`` (or ``slack,electrical``)
at two jobs, each on a layout built from committed files in a tree of its own.

route-04 (flow 86d2050, RTL 8db0d73), about 28 minutes for each check:

- slack: 40 of 42 items; func setup at SS -3.1 ps, from ``eg2_ready`` into egress 2's output
  frame register (2 of 102,551 endpoints, -3.3 ps in all); shift hold at FF -1.1 ps, from
  ``scan_in[8]`` into the scan input of a register-block flop (1 endpoint).
- electrical: 12 of 13 items; 1,180 ports met logic with no buffer or pad between.
- clocks: still running after 70 minutes when this was written; no result.

route-05 (flow c2ce383, the port buffers), about 27 minutes for each check:

- slack: 42 of 42 items passed: setup, hold, recovery, removal, gating and pulse width in func
  and shift at SS, TT and FF on sign-off's own extraction.
- electrical: 12 of 13 items; the 32 ``scan_out`` ports still meet their chain's output gate
  directly, since the port buffering leaves out outputs that ``test_mode`` holds constant in
  func. Listed in signoff/pending.

Paths that touch the memories are estimates: their timing views are typical only.
