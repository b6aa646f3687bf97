# Sign-off's mutant 13 of release 1.2: the clock into flow 24's credit-state gate inverted, so
# that flow's counts load on the falling edge; the locked bench does not see it
s/^      \.clk         (clk),$/      .clk         (f == 24 ? !clk : clk),/
