# Clock skew, insertion delay and utilization of a routed level at one corner

set level $::env(LEVEL)
set def_file $::env(DEF)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$level"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/$level.cfg.tcl"}]
source $settings

# A placed level without a tree can be read with parasitics estimated from
# the placement, as a trial of the script. Only the routed level with its
# extracted parasitics counts.
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set inputs [list $def_file]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach input $inputs {
  if {$input eq "" || ![file exists $input]} {
    puts "clock report: cannot run: '$input' does not exist (the routed $level and its SPEF come from its final stage)"
    exit 2
  }
}
if {![info exists clock_skew_limits]} {
  puts "clock report: cannot run: $settings sets no clock_skew_limits"
  exit 2
}

# libraries of the corner
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "clock report: cannot run: no corner '$corner'"
  exit 2
}
set tag [dict get $corner_tags $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro_lib [dict get $macro_libs $corner] {
  read_liberty $macro_lib
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
  read_lef $macro_lef
}
read_def $def_file
set block [ord::get_db_block]

# parasitics and constraints
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set lines {}
lappend lines "Clocks of $level at $corner"
lappend lines "layout $def_file, parasitics [expr {$parasitics eq "placement" ? "estimated from the placement" : $parasitics}]"
lappend lines ""
set failures {}

# macros
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_masters [[$inst getMaster] getName] [$inst getName]
  }
}

# register clock pins
# Each register's latency is taken midway between its early and late
# arrival. Clock gates and macros are no registers here.
lappend lines [format "%-10s %9s %10s %10s %10s %10s %8s  %s" clock registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)" limit result]
foreach clock_name [dict keys $clock_skew_limits] {
  set limit [dict get $clock_skew_limits $clock_name]
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    lappend failures "$clock_name: no such clock in the functional constraints"
    continue
  }
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend failures "$clock_name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {[llength [all_registers -fall_clock $clock -clock_pins]] > 0} {
    lappend failures "$clock_name: registers on the falling edge, which this report does not measure"
  }
  if {[llength $latencies] == 0} {
    lappend failures "$clock_name: no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$high - $low}]
  set result pass
  if {$skew > $limit} {
    set result FAIL
    lappend failures [format "%s: skew %.1f ps over the limit of %s ps" $clock_name $skew $limit]
  }
  lappend lines [format "%-10s %9d %10.1f %10.1f %10.1f %10.1f %8s  %s" $clock_name [llength $latencies] $low $mean $high $skew $limit $result]
}
lappend lines ""

# macro clock pins
# Every copy of a macro must be on the same clock. A hardened level's
# registers sit behind its own tree, so its copies are also held to the
# clock's limit among themselves at their clock pins.
foreach master [dict keys $macro_masters] {
  set hardened [file exists $root/flow/$master.cfg.tcl]
  set arrivals {}
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0 || [get_property $pin direction] ne "input"} {
        continue
      }
      set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      set key [list [get_property $pin lib_pin_name] [get_name [lindex $clocks 0]]]
      dict lappend arrivals $key [list [get_full_name $cell] $latency]
    }
  }
  set pin_clocks {}
  dict for {key entries} $arrivals {
    dict lappend pin_clocks {*}$key
  }
  dict for {pin_name clock_names} $pin_clocks {
    if {[llength $clock_names] > 1} {
      lappend failures "$master pin $pin_name: the copies are on different clocks ([join $clock_names {, }])"
    }
  }
  dict for {key entries} $arrivals {
    lassign $key pin_name clock_name
    set times [lmap entry $entries {lindex $entry 1}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lappend lines [format "%s pin %s on %s: %d copies, arrival %.1f to %.1f ps, spread %.1f ps" $master $pin_name \
      $clock_name [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
    foreach entry [lsort -real -index 1 $entries] {
      lappend lines [format "  %-28s %8.1f" {*}$entry]
    }
    lappend lines ""
    if {$hardened && [dict exists $clock_skew_limits $clock_name] && $spread > [dict get $clock_skew_limits $clock_name]} {
      lappend failures [format "%s pin %s: spread %.1f ps over the limit of %s ps" $master $pin_name $spread \
        [dict get $clock_skew_limits $clock_name]]
    }
  }
}

# utilization
# Cells, taps and macros over the core, without fill and decap.
set units [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
lappend lines [format "utilization %.1f %% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

lappend lines ""
foreach failure $failures {
  lappend lines "clock report: $failure"
}
lappend lines "CLOCKS [expr {[llength $failures] ? "FAIL" : "PASS"}]"
set text [join $lines \n]
puts $text
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel $text
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
