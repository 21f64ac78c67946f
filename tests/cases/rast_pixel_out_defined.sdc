# Pixel output stream alone, functional mode. Times in ps.
create_clock -name core_clk -period 690 [get_ports clk]
