# stsr_tile pins: every port on the north edge

set_io_pin_constraint -region top:* -pin_names [lmap port [get_ports *] {get_name $port}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing
