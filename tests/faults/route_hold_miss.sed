# deliberate test bug: hold at the fast corner missed by 3.2 ps at four core_clk ends, in a copy of
# the routed layout's slack table
s/^(core_clk +fast +-?[0-9.]+ +[0-9]+ +)-?[0-9.]+ +[0-9]+$/\1-3.2 4/
