# tdec functional mode

# Clocks
# The chip divides axil_clk from clk and balances both at the block pins,
# so the two are timed together with aligned rising edges.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]

# Hold scan_en low in functional mode; the shift mode times it changing. The
# flow reads this file with TDEC_SCAN_EN_FREE set, so that shift paths also
# get hold repair.
if {![info exists ::env(TDEC_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only in scan shift, where both clocks run at 10 ns, so
  # the flow gives its setup 10 ns at either clock and keeps hold on the
  # launch edge. Sign-off times these paths in the shift mode, where scan_en
  # is free and both clocks run at 10 ns.
  set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axil_clk]
  set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axil_clk]
}

source constraints/tdec_common.sdc

# LLR stream
set_input_delay {*}$at_clk -max 450 $llr_inputs
set_input_delay {*}$at_clk -min 0 $llr_inputs
set_output_delay {*}$at_clk -max 450 $llr_outputs
set_output_delay {*}$at_clk -min 0 $llr_outputs

# Decoded stream
set_input_delay {*}$at_clk -max 400 $decoded_inputs
set_input_delay {*}$at_clk -min 0 $decoded_inputs
set_output_delay {*}$at_clk -max 400 $decoded_outputs
set_output_delay {*}$at_clk -min 0 $decoded_outputs

# Status
set_output_delay {*}$at_clk -max 500 $status_outputs
set_output_delay {*}$at_clk -min 0 $status_outputs

# Core reset
set_input_delay {*}$at_clk -max 500 $core_reset
set_input_delay {*}$at_clk -min 0 $core_reset

# AXI4-Lite
set_input_delay {*}$at_axil_clk -max 1100 $axil_inputs
set_input_delay {*}$at_axil_clk -min 0 $axil_inputs
set_output_delay {*}$at_axil_clk -max 1100 $axil_outputs
set_output_delay {*}$at_axil_clk -min 0 $axil_outputs

# AXI4-Lite reset
set_input_delay {*}$at_axil_clk -max 500 $axil_reset
set_input_delay {*}$at_axil_clk -min 0 $axil_reset

# Scan ports
set_input_delay {*}$at_clk -max 500 $scan_core_inputs
set_input_delay {*}$at_clk -min 0 $scan_core_inputs
set_output_delay {*}$at_clk -max 500 $scan_core_outputs
set_output_delay {*}$at_clk -min 0 $scan_core_outputs
set_input_delay {*}$at_axil_clk -max 500 $scan_axil_input
set_input_delay {*}$at_axil_clk -min 0 $scan_axil_input
set_output_delay {*}$at_axil_clk -max 500 $scan_axil_output
set_output_delay {*}$at_axil_clk -min 0 $scan_axil_output
