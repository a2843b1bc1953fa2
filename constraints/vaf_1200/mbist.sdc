# MBIST mode of the 1.2 GHz grade

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Hold the MBIST select high at its register. Scan flip-flops have only an
# inverted output, so QN is held at 0.
set_case_analysis 0 [get_pins {u_mbist.select$*/QN}]

source constraints/environment.sdc
source constraints/vaf_1200/crossings.sdc
source constraints/port_budgets.sdc
