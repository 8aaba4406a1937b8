# Session set-up common to the layout stages: settings, views, design, constraints

set level $::env(LEVEL)
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $flow_dir/$level.cfg.tcl
}

# corners and libraries
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
set corner_tags {slow SS typical TT fast FF}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $layout_vts {
    foreach {group date} $lib_groups {
      set base $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
      read_liberty -corner $corner [lindex [glob $base $base.gz] 0]
    }
  }
  foreach macro_lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $macro_lib
  }
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_tags {RVT R LVT L SLVT SL}
foreach vt $layout_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
  read_lef $macro_lef
}

# cells
# SLVT is held back here and freed only by the repair steps that need it.
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

# settings of the layout tool
if {[info exists ::env(LAYOUT_SESSION)]} {
  source $::env(LAYOUT_SESSION)
}

# constraints
# The layout is timed in the functional mode with scan enable left free, so the
# shift paths between scan flops get hold repair too. Scan enable has no input
# delay in this mode, so its own fan-out is not timed. A level may free more
# test controls (layout_free_ports), because a net held by case analysis gets
# no slew or load repair although sign-off checks both.
proc read_constraints {} {
  global root level hold_checked_resets layout_free_ports
  read_sdc $root/constraints/$level.func.sdc
  set free_ports scan_en
  if {[info exists layout_free_ports]} {
    set free_ports $layout_free_ports
  }
  foreach port $free_ports {
    unset_case_analysis [get_ports $port]
  }

  # Shift mode checks hold from the reset inputs, which the functional mode
  # leaves out, so the layout repairs those paths here too.
  if {[llength $hold_checked_resets]} {
    unset_path_exceptions -hold -from [get_ports $hold_checked_resets]
  }
}
read_constraints
source $platform/setRC.tcl
