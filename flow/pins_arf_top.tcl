# Pins: input stream and core clock north centre, output stream south centre, ring and scan on the west edge

set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set centre_left [expr {$centre_x - $centre_width / 2.0}]
set centre_right [expr {$centre_x + $centre_width / 2.0}]
set north_band [expr {$lane_origin_y + $lane_height}]

set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n s_axis_*}] -region top:$centre_left-$centre_right
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region bottom:$centre_left-$centre_right
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_* ring_out_* scan_*}] -region left:$north_band-[expr {$core_ury - 5.0}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
