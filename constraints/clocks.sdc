# CORE CLOCK
create_clock -name clk_core -period 1111 [get_ports clk]

# CONTROL CLOCK
# The gate passes the high phase of every second core cycle, so the divided clock is high for one core
# half-period and low for three. The netlist names the gate flat; synthesis reads it under its modules.
set ctrl_gate [get_pins -quiet u_clk_rst.u_ctrl_gate.u_icg/GCLK]
if {![llength $ctrl_gate]} {
    set ctrl_gate [get_pins u_clk_rst/u_ctrl_gate/u_icg/GCLK]
}
create_generated_clock -name clk_ctrl -source [get_ports clk] -edges {1 2 5} $ctrl_gate

# MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
source constraints/derates.sdc
