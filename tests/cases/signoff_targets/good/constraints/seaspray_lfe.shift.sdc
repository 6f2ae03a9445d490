# no clock slew limit in shift (times in ps)
create_clock -name core_clk -period 10000 [get_ports core_clk]
