source [file join [file dirname [info script]] open.tcl]

# outline and rows
lassign $core_margins bottom top left right
set core_box [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# SRAMs
# Bank 0 is mirrored so that its pins face east, bank 1 is not, so the pins
# of a pair face each other across its channel.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^fakeram} $master] && [regexp {u_sram_f(\d)_b(\d)} $name -> frame bank]} {
    set x [expr {[dict get $sram_pair_x $frame] + $bank * ($sram_width + $sram_channel)}]
    set orientation [expr {$bank == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
  }
}

# tiles
# Two rows of tiles in R0, tile 0 at the west end of the north row. A tile's
# number is the last one in its instance name.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "stsr_tile" && [regexp {(\d+)\D*$} $name -> index]} {
    set column [expr {$index % $tile_columns}]
    set row [expr {$index / $tile_columns}]
    set x [expr {$tile_x0 + $column * ($tile_side + $tile_channel_x)}]
    set y [expr {$tile_y0 - $row * ($tile_side + $tile_channel_y)}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
source $root/constraints/$level.pins.tcl

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# spare cells
if {[info exists spare_clusters]} {
  source $flow_dir/spares.tcl
}

report_design_area
write_db $::env(OUTPUT_DB)
