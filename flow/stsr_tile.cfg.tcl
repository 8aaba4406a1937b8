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
# Repair keeps 5 ps of setup in hand on the estimated wires. With 10 ps the
# routed tile met sign-off by +8.8 ps at 5.550 mW, and with 5 ps by +8.7
# ps at 5.523 mW, since fewer cells were sized up.
set setup_margin 5

# scan
# clock port, scan inputs, scan outputs
set scan_chains {
  clk scan_in scan_out
}
set scan_chain_max 3000
set scan_column_width 4.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# clock tree
# Clock wires are estimated as M5, where the trunks run; the platform's
# default is a far more resistive layer.
set clock_wire_layer M5
# Smaller buffers for the leaves took the tile from 5.592 to 5.550 mW in
# sign-off power at 841 ps, with its timing as before.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 20
set cts_max_slew {}
# Leaf clusters of at most 30 registers. The builder's own clusters gave the
# tile 67 tree buffers on one placement and 90 on the next; with 30 the
# second placement took 66 (0.653 mW of tree buffers against 0.750).
set cts_cluster_size 30
set cts_cluster_diameter {}
set cts_timing_driven 1
set cts_detached_masters {}
set cts_detached_pin clk
set cts_macro_levels_up 0
set cts_leaf_gates {}

# repair after the tree
# reset inputs whose hold the functional constraints leave to shift mode
set hold_checked_resets {}
# Hold is kept 10 ps clear at the fast corner, for the extracted wires and
# for the few picoseconds that a tile loses when timed flat in the top.
set hold_margin 10
set repair_hold_margin 10

# routing
# Global routing keeps a quarter of each layer free for the router, as the
# platform does.
set route_adjustments {
  M2-M5 0.25
}

# timing ECO on the routed database
# A round runs while the extracted slack is under a floor, and aims past it
# by the margin.
# Repair before routing aims hold 10 ps clear, and the routed wires took
# the scan input's link to 9.5 ps in the flow and 9.3 ps at sign-off, so a
# round also runs under that aim and repairs hold to 11 ps.
set eco_rounds 2
set eco_setup_floor 0
set eco_hold_floor 10
set eco_setup_margin 5
set eco_hold_margin 11

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# clock checks
# Spread of each clock's arrival over the registers (ps), at most 5% of the
# period, which keeps every register within the sign-off's window around
# the mean arrival.
set clock_skew_limits {clk 42}

# Vt recovery
# Cells go to RVT and then, where that is refused, from SLVT to LVT, while
# every mode keeps these margins (ps) at both corners, or its own slack
# where that was less already.
set vt_passes {RVT LVT}
set vt_setup_margin 5
set vt_hold_margin 10
# Cells with at least vt_candidate_slack of setup slack are tried, in
# batches of the most slack first, and a failing group of vt_bisect_cells
# or fewer is refused whole. Both modes are timed after every batch.
set vt_candidate_slack 10
set vt_batch_cells 250
set vt_bisect_cells 4
set vt_batch_modes {func shift}
# The top is timed with the tile's port timing, so the cells between these
# ports and their registers keep their threshold.
set vt_kept_ports {bc_* lane* rst_n scan_in res_* scan_out}
set vt_kept_block_pins {}
