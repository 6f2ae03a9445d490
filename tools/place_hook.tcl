# laypnr's own settings for placement and repair, sourced by the placement stage

# Without these, repair took the clock for out of reach after its first steps and stopped at
# -54 ps on the bank. Paying up to 20% of area for 1% of period and closing every end within
# reach brought it to +5 ps, for 1% more cells.
set_opt_config -area_per_period 20 -close_reachable 1
