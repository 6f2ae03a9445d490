# expect: scan
# says: breaks
# A flop of lane 3 left open at its scan input, which breaks its chain.
[[first_instance {*lane\\\[3\\\]*} SDFH*] findITerm SI] disconnect
