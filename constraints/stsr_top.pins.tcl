# stsr_top pins: the patch and pixel buses on the north edge in a fixed order,
# the tiles' scan ports on the south edge by their tile columns, all other
# ports on the west edge (x in um from the west edge of the die)

# north order, west to east
set patch_pins {pw_valid pw_ready pw_frame[0] pw_frame[1] pw_bank}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend patch_pins "pw_addr\[$bit\]"
}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend patch_pins "pw_data\[$bit\]"
}
set pixel_pins {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend pixel_pins "px_data\[$bit\]"
}
lappend pixel_pins px_valid px_ready px_line px_frame

# north placement
# The patch pins stand over the SRAM pairs and the pixel pins over the output
# merger, every 1.08 um on M5.
set north_pitch 1.08
set patch_start 25.92
set pixel_start 388.8
set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set x $patch_start
foreach pin $patch_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
set x $pixel_start
foreach pin $pixel_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# south placement
# The scan ports of the tiles' chains stand in the channel west of their
# tile column, so that each reaches its tile within the functional-mode port
# budget without crossing the die. Chain k runs through tile k, and tiles k
# and k + 8 share column k.
set column_pitch [expr {$tile_side + $tile_channel_x}]
set tile_chains [expr {2 * $tile_columns}]
set south_pitch 0.864
for {set column 0} {$column < $tile_columns} {incr column} {
  set channel_middle [expr {$tile_x0 + $column * $column_pitch - $tile_channel_x / 2.0}]
  set x [expr {0.048 * round(($channel_middle - 1.5 * $south_pitch) / 0.048)}]
  foreach chain [list $column [expr {$column + $tile_columns}]] {
    foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
      set x [expr {$x + $south_pitch}]
    }
  }
}

# west edge
set west_pins {clk rst_n clk_reg rst_reg_n reg_req reg_ack reg_write scan_en test_mode}
foreach bus {reg_addr* reg_wdata* reg_rdata*} {
  foreach port [get_ports $bus] {
    lappend west_pins [get_name $port]
  }
}
foreach bus {scan_in scan_out} {
  for {set chain $tile_chains} {$chain < [llength [get_ports $bus*]]} {incr chain} {
    lappend west_pins "$bus\[$chain\]"
  }
}
set_io_pin_constraint -region left:* -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.576 -exclude top:* -exclude bottom:* -exclude right:*
