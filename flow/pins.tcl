# tdec pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Core clock and reset at the south centre, under the clock gates
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 2.0}] 0] -pin_size {0.024 0.240} -force_to_die_boundary

# LLR stream on the west edge
set_io_pin_constraint -region left:* -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}

# Decoded stream and status on the east edge
set_io_pin_constraint -region right:* -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] m_axis_tready stat_busy stat_frame_start}

# AXI4-Lite with its clock and reset on the north edge
set_io_pin_constraint -region top:* -pin_names {s_axil_* axil_clk axil_rst_n}

# Scan ports on the south edge
set_io_pin_constraint -region bottom:* -pin_names {scan_en scan_in[*] scan_out[*]}
