# stsr_top pins: the patch and pixel buses on the north edge in a fixed order,
# the tiles' scan ports on the south edge by their tile columns, all other
# ports on the west edge by interface (x and y in um from the die's origin)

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

# west edge, south to north
# The ports of chains 16 to 19 come first, then scan control, the clocks
# and resets, and the register port, every 0.48 um on M4 with an empty slot
# between the groups. The register port stands by the register front end
# and the register file, which the placer puts next to it, and ends below
# the halo of the westmost SRAM. clk_reg and rst_reg_n are next to it,
# since their registers and synchronizer are in the front end. clk and
# rst_n stand just below, near the north edge of the tile rows, so the
# clock's trunk reaches the tiles and the top's registers alike. scan_en
# and test_mode reach every scan flop and clock gate of the block, and the
# top's chains start and end in the band over the tiles.
set register_pins {reg_req reg_write}
foreach {bus width} {reg_addr 8 reg_wdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend register_pins "$bus\[$bit\]"
  }
}
lappend register_pins reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  lappend register_pins "reg_rdata\[$bit\]"
}
set chain_pins {}
for {set chain $tile_chains} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend chain_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_groups [list $chain_pins {scan_en test_mode} {clk rst_n clk_reg rst_reg_n} $register_pins]

set west_pitch 0.48
set y 95.04
foreach group $west_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
  }
  set y [expr {$y + $west_pitch}]
}
