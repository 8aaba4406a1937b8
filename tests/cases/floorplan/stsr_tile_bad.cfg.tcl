# stsr_tile settings with three faults that the floorplan check must catch:
# signals routed up to M7, chains of up to 4,000 flops, and a die that is
# neither square nor the one that was placed

set layout_vts {RVT LVT SLVT}
set macro_libs {slow {} typical {} fast {}}
set macro_lefs {}
set die_width 47.52
set die_height 50.22
set macro_halo 0
set grid_pin_layers M5
set grid_straps {
  M5 0.12 0.072 3.84 1.92
}
set signal_layers M2-M7
set scan_chain_max 4000
