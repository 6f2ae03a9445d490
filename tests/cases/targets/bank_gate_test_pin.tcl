# expect: clock_gates
# says: test pin of
# The test pin of one clock gate of a register file left open, as if the scan swap had missed it.
[[first_instance {clockgate*} ICG*] findITerm SE] disconnect
