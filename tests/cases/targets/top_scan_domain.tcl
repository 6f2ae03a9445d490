# expect: scan
# says: on lane0_clk
# A flop of a core chain clocked by lane 0, so that its chain mixes two domains.
set iterm [[first_instance {u_merger.*} SDFH*] findITerm CLK]
$iterm disconnect
$iterm connect [[$block findBTerm lane0_clk] getNet]
