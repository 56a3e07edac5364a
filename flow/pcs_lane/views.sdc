# The lane clock alone. A driving cell on the clock port would be counted into every arc of the
# views, and uncertainty, derates, port delays and case analysis are the top's to apply.
create_clock -name clk -period 1241.2 [get_ports clk]
