# expect: scan
# says: ends on
# Lane 0's chain extended by the first stage of its read pointer synchronizer, swapped for a
# scan flop, so that the chain ends on it.
set old [first_instance {*lane\\\[0\\\]*read_gray_sync.first_stage*} DFFHQN*]
set name [$old getName]
set pins {}
foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
}
odb::dbInst_destroy $old
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
}
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]

# the buffer in front of scan_out[36] now takes the first stage's output
foreach iterm [[[$block findBTerm {scan_out[36]}] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
    }
}
set last [[$buffer findITerm A] getNet]
[$buffer findITerm A] disconnect
[$flop findITerm SI] connect $last
[$buffer findITerm A] connect [[$flop findITerm QN] getNet]
