# laypnr's own settings for placement and repair, sourced by the placement stage

# Without these, repair took the clock for out of reach after its first steps and stopped at
# -54 ps on the bank. Paying up to 20% of area for 1% of period and closing every end within
# reach brought it to +5 ps, for 1% more cells. The bank's netlist of release 1.4 closes at
# placement with 15 ps in hand when it pays up to 10%, where 20% bought 1,500 more buffers and
# placed it 0.1% above its utilization band for the same slack.
if {$::env(LEVEL) eq "reassembly_bank"} {
    set_opt_config -area_per_period 10 -close_reachable 1
} else {
    set_opt_config -area_per_period 20 -close_reachable 1
}
