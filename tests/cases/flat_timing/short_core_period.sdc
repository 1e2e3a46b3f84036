# A core clock of 400 ps, which no path of the engine meets
create_clock -name core_clk -period 400 [get_ports core_clk]
