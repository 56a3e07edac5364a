# The two clocks alone. A driving cell on a clock port would be counted into every arc of the
# views, and uncertainty, derates, port delays and case analysis are the chip's to apply.
create_clock -name clk_lane -period 1241.2 [get_ports clk_lane]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
