# the functional clocks alone, with no port budgets and so no at_mean_arrival:
# the flat run must report that its port reference over the top's own
# registers was never set (check port_reference)
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk
