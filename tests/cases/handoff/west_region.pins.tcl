# Pin constraint with the west edge left to the pin placer, as in release 1.0

set west_pins {clk rst_n clk_reg rst_reg_n reg_req reg_ack reg_write scan_en test_mode}
set_io_pin_constraint -region left:* -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.576 -exclude top:* -exclude bottom:* -exclude right:*
