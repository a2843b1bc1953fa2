# Port budgets at speed

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Index input
set index_inputs [get_ports -filter "direction == input" idx_*]
set index_outputs [get_ports -filter "direction == output" idx_*]
set_input_delay {*}$core_outside -max 330 $index_inputs
set_input_delay {*}$core_outside -min 0 $index_inputs
set_output_delay {*}$core_outside -max 330 $index_outputs
set_output_delay {*}$core_outside -min 0 $index_outputs

# Line request
set request_inputs [get_ports -filter "direction == input" req_*]
set request_outputs [get_ports -filter "direction == output" req_*]
set_input_delay {*}$core_outside -max 380 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 380 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# Fill return
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_outside -max 520 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 520 $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# Shader input port
set shader_inputs [get_ports -filter "direction == input" shd_*]
set shader_outputs [get_ports -filter "direction == output" shd_*]
set_input_delay {*}$core_outside -max 470 $shader_inputs
set_input_delay {*}$core_outside -min 0 $shader_inputs
set_output_delay {*}$core_outside -max 470 $shader_outputs
set_output_delay {*}$core_outside -min 0 $shader_outputs

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chain ports, idle at speed
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside 0 $scan_inputs
set_output_delay {*}$core_outside 0 $scan_outputs

# Cut the scan chain ports, whose shift paths are timed in the scan shift mode
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
