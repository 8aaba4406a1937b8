# stsr_top layout settings (um)

# libraries
# The tiles come as the committed abstract and timing views of the routed tile.
set layout_vts {RVT LVT SLVT}
set tile_views [file join $root views stsr_tile]
set macro_libs [list \
  slow [list $platform/lib/NLDM/fakeram_256x128.lib $tile_views/stsr_tile_ss.lib] \
  typical [list $platform/lib/NLDM/fakeram_256x128.lib $tile_views/stsr_tile_tt.lib] \
  fast [list $platform/lib/NLDM/fakeram_256x128.lib $tile_views/stsr_tile_ff.lib]]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $tile_views/stsr_tile.lef]
# flops without a scan twin, and the platform's cells that crowd the routing
set layout_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
# Two rows of eight tiles of 47.52 um with channels under 10 um set the
# width, 446.7 um and a margin of about 10 um each side, and the height is
# half of it. That leaves a band of about 120 um over the tiles for the SRAMs
# and the top's own logic. Widths are whole sites (0.054 um) and heights
# whole rows (0.27 um).
set die_width 466.56
set die_height 233.28
set core_margins {2.16 2.16 2.16 2.16}
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# tiles
# Tile 0 stands at the west end of the north row. Tile corners stand on multiples of 0.432 um across and 2.16 um up, where the
# tile's own sites, rows and M4 and M5 tracks meet the top's.
set tile_side 47.52
set tile_channel_x 9.504
set tile_channel_y 8.64
set tile_columns 8
set tile_x0 9.936
set tile_y0 60.48

# SRAMs
# Bank 0 of each pair is mirrored, so the pins face each other across a
# channel of about 20 um. Frame 0 stands east, next to the gradient unit. The
# row 2.16 um puts the SRAMs' M4 pins on the M4 tracks.
set sram_width 16.72
set sram_channel 19.98
set sram_y 144.72
set sram_pair_x {2 21.6 1 79.92 0 138.24}

# spare cells
# Ten clusters of 56 cells, about 1 % of the top's cells, along the band
# over the north tile row: three by the register front end and register
# file, two by the read sequencer and patch loader, five along the output
# merger and the broadcaster. The mix is derived in the specification. The
# AO22 with a spare inverter stands in for a 2:1 multiplexer, which the kit
# lacks. The spares are fixed before placement and kept out of every later
# change.
set spare_mix {
  SDFHx1_ASAP7_75t_R 4
  NAND2x1_ASAP7_75t_R 8
  NOR2x1_ASAP7_75t_R 8
  INVx1_ASAP7_75t_R 8
  AOI21x1_ASAP7_75t_R 4
  OAI21x1_ASAP7_75t_R 4
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 4
  XOR2x1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 4
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 32
set spare_cluster_width 6.48
# cluster, south-west corner x and y
set spare_clusters {
  0 22.68 130.0
  1 48.6 122.0
  2 82.08 124.0
  3 111.24 128.0
  4 150.12 118.0
  5 196.56 114.0
  6 241.92 114.0
  7 282.96 114.0
  8 324.0 114.0
  9 365.04 114.0
}

# power grid
# Horizontal M6 straps cross the tiles' M5 straps and join them. M5 straps
# feed the rails and the SRAMs' M4 pins outside the tiles, and M7 takes M6 up
# to the M8 and M9 mesh. M8 and M9 carry no signals, so their straps are as
# wide as the kit allows (2 um) and a pair every 10.8 um. That puts an M8
# strap of each rail on every M7 strap every 10.8 um, where M7 alone carried
# the current 43.2 um before, and keeps M7 at its old density for routing.
set grid_pin_layers M9
set rail_width 0.018
# layer, width, spacing, pitch, offset
set grid_straps {
  M5 0.12 0.072 10.8 2.0
  M6 0.288 0.096 5.4 1.0
  M7 0.544 0.32 21.6 4.0
  M8 2.0 3.4 10.8 1.7
  M9 2.0 3.4 10.8 1.7
}
# lower and upper layer, cut pitch
set grid_connects {
  M2 M5 -
  M5 M6 -
  M6 M7 {0.34 0.08}
  M7 M8 -
  M8 M9 0.114
}
# grid, cells, straps over the macro, joined layers
# Each SRAM gets its own M5 straps across its M4 supply pins, sized for about
# 5.5 mW an SRAM.
set macro_grids {
  sram fakeram_256x128 {M5 0.12 0.072 2.16 0.54} {M4 M5 M5 M6}
  tile stsr_tile {} {M5 M6}
}

# placement
# Test mode is held at 0 in the functional constraints, so its inverter
# tree went unrepaired, and sign-off read 0.45 ns of slew on it against the
# kit's 0.32 ns. The layout leaves it free like scan enable.
set layout_free_ports {scan_en test_mode}
set signal_layers M2-M7

# placement regions
# px_ready enters 470 ps into the cycle and decides the merger's output
# register, beat counter, occupancy, credits and frame counter and the
# register file's frame-end bit, so these stand under the pixel pins
# (x 389 to 433 um). Left to the placer they went up to 330 um west,
# towards the register file.
set place_regions {
  pixel_port {380.16 200.34 462.24 231.12} {
    u_merger.out_* u_merger.read_beat* u_merger.count* u_merger.credits* u_merger.frame_count*
    u_reg_file.frame_done*
  }
}
set clock_layers M4-M7
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 10

# scan
# Chains 0 to 15 run through the tiles as the RTL wires them. The top's clk
# registers fill chains 16 to 18 and its clk_reg registers chain 19.
set scan_chains {
  clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]}
  clk_reg {scan_in[19]} {scan_out[19]}
}
set scan_chain_max 3000
set scan_column_width 8.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# clock checks
# Spread of each clock's arrival over the top's own registers and over the
# tiles' clock pins (ps), at most 5% of the period, which keeps every
# register within the sign-off's window around the mean arrival.
set clock_skew_limits {clk 42 clk_reg 500}

# clock tree
# Clock wires are estimated as M5, where the trunks run; the platform's
# default is a far more resistive layer. The SRAMs' clock pins join the
# register tree after it is built, since the tree builder would clock them
# on a macro tree of their own, far ahead of the registers. The tiles stay
# sinks of the tree, which takes their own latency from their timing views.
set clock_wire_layer M5
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
# The builder's leaf slew, which it takes as 37.5 ps from the libraries by
# default, is given outright. On one placement at 841 ps that built the
# tree with 523 buffers where the default built 865, and global routing
# needed 1,197 hold buffers against 1,945. The later placements built 831
# and 843, so the gain rests on that one trial.
set cts_max_slew 37.5
# Leaf clusters of at most 30 registers, as in the tile. On the placement
# with the tile's 30 ps broadcast budget the builder's own clusters gave 866
# tree buffers and -27.9 ps of setup at global routing, and 30 registers
# gave 527 buffers, +15.2 ps and 1,494 hold buffers. Clusters of 40 within
# 80 um gave 805 buffers and 2,764 hold buffers.
set cts_cluster_size 30
set cts_cluster_diameter {}
# The tree is built for balance alone. Built around the data paths it clocked
# a few of the broadcast's registers 30 ps early for the far tiles, and the
# top's registers spread over 53.7 ps at SS against the 42 ps limit; built
# for balance they spread over 44.9 ps, with 722 tree buffers and 1,110 hold
# buffers, and setup still met after repair.
set cts_timing_driven 0
set cts_detached_masters {fakeram_256x128}
# a bank's own clock gate, sized as the leaf buffer that it replaces
set cts_macro_gate ICGx4_ASAP7_75t_R
set cts_detached_pin clk
# The banks' setup slack is over 350 ps on every side, while their 50 ps
# hold time at each pin took 700 to 1,200 buffers with the banks clocked 20
# to 80 ps after the registers that write them. Their gates are fed three
# levels above the register leaves, through a buffer of their own, so they
# are clocked ahead of those registers instead.
set cts_macro_levels_up 3
# The patch loader's write register takes pw_* straight from the ports, and
# its gate is fed one level further up. Fed two levels up it clocked the
# write register 45 ps ahead of the mean arrival, past sign-off's window
# for port registers, and three levels up failed setup from pw_valid to the
# gate's enable.
set cts_leaf_gates {u_loader.u_clock_gate.u_icg 1}

# repair after the tree
# The functional constraints leave the hold of the reset inputs to shift
# mode, which the layout does not load, so it is checked here instead.
set hold_checked_resets {rst_n rst_reg_n}
set hold_margin 10
# Before global routing the clock wires are estimates, and the routes move
# the leaves' arrivals, so repair after the tree fixes only what fails and
# the margin is kept from global routing on.
set repair_hold_margin 0

# routing
set route_adjustments {
  M2-M7 0.25
}

# timing ECO on the routed database
# A round runs while the extracted slack is under a floor, and aims past it
# by the margin. Sign-off's extraction read the long scan input wires about
# 10 ps slower than the flow's, so setup is kept 10 ps clear. Hold on the
# short scan links between the top's own flops came out of routing at about
# 5 ps against the 10 ps that repair aims at before routing, so a round
# also runs under 8 ps of hold and repairs it to 10 ps.
set eco_rounds 2
set eco_setup_floor 10
set eco_hold_floor 8
set eco_setup_margin 15
set eco_hold_margin 10

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Vt recovery
# As at the tile, with setup kept at the ECO's floor. The scan ports reach
# the tiles over wires of up to 420 um, which sign-off read 19 ps slower
# than the flow once their inverters were RVT, so their cells stay.
set vt_passes {RVT LVT}
set vt_setup_margin 10
set vt_hold_margin 10
set vt_candidate_slack 15
set vt_batch_cells 1000
set vt_bisect_cells 8
set vt_batch_modes {func shift}
set vt_kept_ports {scan_in* scan_out*}
# So do the broadcast's repeaters into the tiles: back in RVT, the path to
# the farthest tile read 13 ps worse at sign-off than in the flow's own
# timing (-3.1 ps at SS against +10.0 ps), on 490 ps of repeated wire.
set vt_kept_block_pins {bc_*}
