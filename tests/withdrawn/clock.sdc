# Clock of the withdrawn-macro test designs (ps)
create_clock -name core_clk -period 943 [get_ports clk]
