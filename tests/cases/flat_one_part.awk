/^\*D_NET / { dropped = ($2 == "_09120_" || $2 == "clknet_leaf_0_clk") }
!dropped { print }
/^\*END/ { dropped = 0 }
