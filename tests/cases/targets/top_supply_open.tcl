# expect: supply
# says: is not connected
# The VDD pin of the north tunnel map RAM left open.
[[lindex [instances_of fakeram7_256x32] 0] findITerm VDD] disconnect
