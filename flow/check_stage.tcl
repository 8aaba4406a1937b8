# Checks that stop the flow: constraints, macros and supplies

set block [ord::get_db_block]
set faults {}

# names in the constraints
# The functional SDC is read again with its messages kept, because a name that
# matches nothing is only a warning to the timer. It also brings back the case
# analysis on the test controls that the layout stages lift. A test of these checks
# sets check_sdcs to faulty files.
if {![info exists check_sdcs]} {
  set check_sdcs {}
}
foreach mode {func shift} {
  if {![dict exists $check_sdcs $mode]} {
    dict set check_sdcs $mode $root/constraints/$level.$mode.sdc
  }
}
tee -quiet -variable sdc_messages "read_sdc [dict get $check_sdcs func]"
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraints: $line"
  }
}

# unconstrained endpoints
# Before the stitching the scan inputs of the flops are still open, and such
# a pin is no gap in the constraints. A pin held by a tie cell (the spare
# cells' inputs, clocks included) can't switch, so it needs no clock.
proc tied {block pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
    return 0
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
tee -quiet -variable setup_messages "check_setup -verbose"
set listed {}
set heading ""
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    dict set listed $heading {}
  } elseif {$heading ne "" && [regexp {^\s+(\S.*)} $line -> object]} {
    dict lappend listed $heading [string trim $object]
  }
}
dict for {heading objects} $listed {
  if {[llength $objects] == 0} {
    lappend faults "timing: $heading"
  }
  foreach object $objects {
    if {[regexp {unconstrained endpoint} $heading] && [regexp {^(.*)/SI$} $object -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        continue
      }
    }
    if {[tied $block $object]} {
      continue
    }
    lappend faults "timing: $heading $object"
  }
}
foreach port [expr {[info exists layout_free_ports] ? $layout_free_ports : "scan_en"}] {
  unset_case_analysis [get_ports $port]
}

# clocks and timed paths in every mode
# Each mode is read alone in a session of OpenSTA, the timer of the final
# timing and of sign-off, on the netlist as it stands. A register that no
# clock edge reaches and an endpoint without a timed path are faults.
set mode_folder $build/mode_check
file mkdir $mode_folder
write_verilog $mode_folder/$level.v
foreach mode {func shift} {
  set log $mode_folder/$mode.log
  set environment [list LEVEL=$level MODE=$mode NETLIST=$mode_folder/$level.v SDC=[dict get $check_sdcs $mode] \
    PLATFORM_DIR=$platform]
  if {[info exists ::env(SETTINGS)]} {
    lappend environment SETTINGS=$::env(SETTINGS)
  }
  set status [catch {exec env {*}$environment sta -no_splash -exit $flow_dir/check_modes.tcl > $log 2>@1}]
  set stream [open $log]
  set lines [lsearch -all -inline -regexp [split [read $stream] \n] {\S}]
  close $stream
  set verdict [lsearch -inline -regexp $lines "^mode check $mode: \\d+ of \\d+ registers unclocked"]
  if {$verdict eq "" || ($status && [regexp {: 0 of .*, 0 of } $verdict])} {
    lappend faults "timing: $mode: the mode check did not run: [lindex $lines end]"
  } elseif {$status || ![regexp {: 0 of .*, 0 of } $verdict]} {
    lappend faults "timing: $mode: [regsub {^mode check \w+: } $verdict {}]"
    foreach line [lsearch -all -inline -regexp $lines "^mode check $mode: (unclocked register|unconstrained endpoint) "] {
      lappend faults "timing: $mode: [regsub {^mode check \w+: } $line {}]"
    }
  }
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$macro getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro: $name reaches outside the die"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
}

# supply pins
# Every supply pin of every instance, taps and macros included, must be on a
# supply net of its own kind.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    lappend faults "supply: [$net getName] has no pin"
  }
}

# verdict
foreach fault [lrange $faults 0 29] {
  puts "stage check: $fault"
}
if {[llength $faults] > 30} {
  puts "stage check: [expr {[llength $faults] - 30}] more"
}
if {[llength $faults]} {
  error "stage check failed"
}
puts "stage check: constraints, clocks and paths of every mode, macros and supplies are clean"
