# tdec scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

# scan_en is free in this mode, with no case analysis on any scan input, so
# that its paths to the SE pins of the scan flops and to the test enables of
# the clock gates are timed for setup and hold at the 10 ns period. The
# functional paths are timed at that period too.
source constraints/tdec_common.sdc

# Ports on clk. scan_en is among the scan inputs, so it has the shift budget
# against clk and reaches the axil_clk registers of chain 15 on their edges.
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
