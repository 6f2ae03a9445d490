# clock slew limit of the fixture (times in ps)
create_clock -name core_clk -period 740.7 [get_ports clk]
set_max_transition 60 -clock_path [all_clocks]
