# clock slew limit of the fixture (times in ps)
set clock_slew 60
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_max_transition $clock_slew -clock_path [get_clocks core_clk]
