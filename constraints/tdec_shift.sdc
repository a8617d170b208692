# tdec scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

# Hold scan_en high, which also opens every clock gate through its SE pin.
set_case_analysis 1 [get_ports scan_en]

source constraints/tdec_common.sdc

# Ports on clk
set core_inputs [concat $llr_inputs $decoded_inputs $core_reset $scan_core_inputs]
set core_outputs [concat $llr_outputs $decoded_outputs $status_outputs $scan_core_outputs]
set_input_delay {*}$at_clk -max 4000 $core_inputs
set_input_delay {*}$at_clk -min 0 $core_inputs
set_output_delay {*}$at_clk -max 4000 $core_outputs
set_output_delay {*}$at_clk -min 0 $core_outputs

# Ports on axil_clk
set axil_all_inputs [concat $axil_inputs $axil_reset $scan_axil_input]
set axil_all_outputs [concat $axil_outputs $scan_axil_output]
set_input_delay {*}$at_axil_clk -max 4000 $axil_all_inputs
set_input_delay {*}$at_axil_clk -min 0 $axil_all_inputs
set_output_delay {*}$at_axil_clk -max 4000 $axil_all_outputs
set_output_delay {*}$at_axil_clk -min 0 $axil_all_outputs
