# expect: scan
# says: is on no chain
# A plain flop that no chain reaches.
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] {u_config.extra_q$_DFF_P_}]
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
