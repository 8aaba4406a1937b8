# stsr_tile layout settings (um)

# libraries
set layout_vts {RVT LVT SLVT}
set macro_libs {slow {} typical {} fast {}}
set macro_lefs {}
# flops without a scan twin, and the platform's cells that crowd the routing
set layout_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
# The side follows from the placed cell area at 60 % utilization, and it is a
# whole number of rows (0.27 um) and of sites (0.054 um).
set die_width 47.52
set die_height 47.52
# A strip of four rows stays free along the north edge so that the pins
# there keep clear of the supply straps.
set core_margins {0 1.08 0 0}
set macro_halo 0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_spacing 0.24

# power grid
# Vertical M5 straps are the tile's supply pins. The top's M6 straps cross them.
set grid_pin_layers M5
set rail_width 0.018
# layer, width, spacing, pitch, offset
set grid_straps {
  M5 0.12 0.072 3.84 1.92
}
# lower and upper layer, cut pitch
set grid_connects {
  M2 M5 -
}
set macro_grids {}

# placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.68
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 10

# scan
# clock port, scan inputs, scan outputs
set scan_chains {
  clk scan_in scan_out
}
set scan_chain_max 3000
set scan_column_width 4.0
set scan_out_buffer BUFx2_ASAP7_75t_R
