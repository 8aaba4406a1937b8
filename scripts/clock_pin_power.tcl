# Internal power at the clock pin of every register, on a sign-off run's power inputs

set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set output $::env(OUTPUT)
set platform $::env(PLATFORM_DIR)

set inputs [list $signoff_dir/layout/final.odb $signoff_dir/parasitics/TT.spef \
  $signoff_dir/power/ports.sdc $signoff_dir/activity/activity.tcl $signoff_dir/power/instances.tsv]
foreach input $inputs {
  if {![file exists $input]} {
    puts "clock pin power: cannot run: '$input' does not exist"
    exit 2
  }
}

# libraries
# The typical corner and the macro views that the sign-off power run read,
# so that every instance gets the power that its table gives.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
foreach library [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]] {
  read_liberty $library
}

# layout, parasitics, activity
read_db $signoff_dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_dir/parasitics/TT.spef] 1]
read_spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# registers
# A register's clock pin power is what its instance loses when that pin
# stops toggling. The sign-off run annotates every pin, so no other term of
# the instance reads the clock pin's density. All clock pins are stopped at
# once, because each change of an activity makes the next power query
# propagate the whole design again.
set scene [sta::cmd_scene]
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || [regexp {^(ICG|FILLER|TAPCELL|DECAP)} [$cell name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      set activity [get_property $pin activity]
      lappend registers [list $inst $pin [lindex $activity 0] [lindex $activity 1] [lindex [sta::instance_power $inst $scene] 3]]
      break
    }
  }
}
foreach register $registers {
  sta::set_power_pin_activity [lindex $register 1] 0 [lindex $register 3]
}

set table [open $output w]
puts $table "instance\tcell\tclock_density\tinstance_w\tclock_pin_w"
foreach register $registers {
  lassign $register inst pin density duty before
  set after [lindex [sta::instance_power $inst $scene] 3]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [[$inst liberty_cell] name] $density $before [expr {$before - $after}]] \t]
}
close $table
puts "clock pin power: [llength $registers] registers"
