source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# placement regions
# Registers named in a region stay inside its box, and other cells may join
# them there.
if {[info exists place_regions]} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  foreach {name box patterns} $place_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach pattern $patterns {
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
        }
      }
    }
    if {$members == 0} {
      error "placement region $name: no cell matches $patterns"
    }
    puts "placement region $name: $members cells in $box"
  }
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_design_area

source [file join [file dirname [info script]] check_stage.tcl]
write_db $::env(OUTPUT_DB)
