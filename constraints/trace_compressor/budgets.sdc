# Top port budgets in nanoseconds, the same at 133 MHz and at 150 MHz

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Trace ports, from the cores across the die
set_input_delay {*}$outside -max 3.75 [get_ports trace*]
set_input_delay {*}$outside -min 0.0 [get_ports trace*]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel htrans* hwrite hsize* haddr* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$outside -max 3.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 3.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Reset release, interrupt and scan chain ends
set_input_delay {*}$outside -max 3.0 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max 3.0 [get_ports {irq scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {irq scan_out*}]
