# Clocks of the step-scale patch logic, at the periods of the trees its flip-flops join (ps)
create_clock -name core_clk -period 889 [get_ports {core_clk_sequencer core_clk_gradient}]
create_clock -name cfg_clk -period 1778 [get_ports cfg_clk]
