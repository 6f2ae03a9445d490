# expect: clock_gates
# says: has no clock gate
# One segment flag clocked straight from the bank's clock, as if synthesis had left its entry ungated.
set flop [first_instance {u_segments.g_segment*} SDFH*]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
