# reassembly_bank, the partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 116000                     # twice the estimate of 58,000 at 32 contexts

[limits]
ir_drop_pct = 1.5                  # the bank's share of 3% per rail; the top has the other 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 2.0

# clock
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# outline frozen at RTL freeze: 186.0 x 173.0 um
[[goal]]
figure = "die_area_um2"
max = 32178.5
