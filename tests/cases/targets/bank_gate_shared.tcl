# expect: clock_gates
# says: has two clock gates
# One bit of a slot pointer moved to the clock of another slot's pointer.
set flop [first_instance {u_contexts.g_context*g_slot*0*pointer_r*} SDFH*]
set other [first_instance {u_contexts.g_context*g_slot*1*pointer_r*} SDFH*]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$other findITerm CLK] getNet]
