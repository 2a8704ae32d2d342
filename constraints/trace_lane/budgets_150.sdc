# Lane port budgets at 150 MHz

# Budgets count from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Trace port, from the cores across the die and down the top's channels
set_input_delay {*}$outside -max 5.25 [get_ports trace_*]
set_input_delay {*}$outside -min 0.0 [get_ports trace_*]

# Record port, toward the merge's input registers
set record_outputs [get_ports {rec_valid rec_data* rec_len* rec_delta*}]
set_output_delay {*}$outside -max 3.5 $record_outputs
set_output_delay {*}$outside -min 0.0 $record_outputs
set_input_delay {*}$outside -max 3.5 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]

# Lane control and status, registered at the top's slave
# The status outputs give the top a shorter share at 150 MHz, since their top-level wires are short.
set_input_delay {*}$outside -max 4.0 [get_ports {lane_enable lane_restart}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_enable lane_restart}]
set_output_delay {*}$outside -max 3.0 [get_ports {lane_idle drop_strobe}]
set_output_delay {*}$outside -min 0.0 [get_ports {lane_idle drop_strobe}]

# BIST commands and results, registered at both ends
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_clear}]
set_input_delay {*}$outside -max 4.0 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 3.0 [get_ports bist_fail*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_fail*]

# Reset release, from the top's port through its reset tree, whose measured share is about 4.4 ns
set_input_delay {*}$outside -max 4.6 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chain ends, from and to the top's scan ports
set_input_delay {*}$outside -max 4.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
