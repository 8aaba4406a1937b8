# Plain SDC of stsr_top for one mode and corner, with the port budgets as numbers

set top stsr_top
set block stsr_tile
set mode $::env(MODE)
set corner $::env(CORNER)
set output_file $::env(OUTPUT)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set sdc_name constraints/$top.$mode.sdc
set sdc_file $root/$sdc_name
set arrival_procedures /opt/signoff/sdc.tcl

proc refuse {text} {
  puts "handoff sdc: cannot run: $text"
  exit 2
}

# inputs
source $root/scripts/read_levels.tcl
require_files {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF}
if {![file exists $sdc_file]} {
  refuse "no constraints $sdc_name"
}
set tag [corner_tag $corner]

# design
read_kit_libraries $platform $tag
read_flat_levels $top $block

# constraint recording
# Each constraint command that the SDC calls at its own level is recorded
# under the last line of its statement, which is the line that read_sdc has
# reached when it runs the statement. The arguments are kept as substituted.
# OpenSTA reads each caller's command as a list to name the SDC line in its
# messages, so the call below must parse as one.
set recorded {}
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_gating_check set_propagated_clock set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_timing_derate set_case_analysis set_logic_zero set_logic_one
  set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_transition
  set_max_capacitance set_max_fanout group_path
}
namespace eval ::original {}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::original::$command
  proc ::$command {args} [string map [list @ $command] {
    if {[info level] == 1 && [info script] eq $::sdc_file} {
      dict lappend ::recorded $::sta::include_line [list @ $args]
    }
    uplevel 1 [linsert $args 0 ::original::@]
  }]
}

set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  refuse "$sdc_name does not read: $message"
}

# statements of the SDC
# Split as read_sdc splits them, so that the numbers match the recording.
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
set statements {}
set text ""
set number 0
foreach line $lines {
  incr number
  append text $line \n
  if {[string index $line end] ne "\\" && [info complete $text]} {
    lappend statements [list $number [string trim $text]]
    set text ""
  }
}

# objects as text
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_name $port] -> base]} {
    dict incr bus_widths $base
  }
}

proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc names_text {names} {
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names]}"
}

# Whole buses are written as base[*], and the order of first appearance is
# kept.
proc ports_text {ports} {
  set names [lmap port $ports {get_name $port}]
  foreach {collection command} {all_inputs {[all_inputs]} all_outputs {[all_outputs]}} {
    if {[lsort $names] eq [lsort [lmap port [$collection] {get_name $port}]]} {
      return $command
    }
  }
  set groups {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend groups $base $bit
    } else {
      dict set groups $name {}
    }
  }
  set words {}
  dict for {base bits} $groups {
    if {![llength $bits]} {
      lappend words $base
    } elseif {[llength $bits] == [dict get $::bus_widths $base]} {
      lappend words "$base\[*\]"
    } else {
      foreach bit [lsort -integer $bits] {
        lappend words "$base\[$bit\]"
      }
    }
  }
  return "\[get_ports [names_text $words]\]"
}

proc objects_text {objects} {
  set type [object_type [lindex $objects 0]]
  switch $type {
    Port {
      return [ports_text $objects]
    }
    Clock {
      set names [lmap clock $objects {get_name $clock}]
      if {[lsort $names] eq [lsort [lmap clock [all_clocks] {get_name $clock}]]} {
        return {[all_clocks]}
      }
      return "\[get_clocks [names_text $names]\]"
    }
    Pin {
      return "\[get_pins [names_text [lmap pin $objects {get_full_name $pin}]]\]"
    }
    Instance {
      return "\[get_cells [names_text [lmap cell $objects {get_full_name $cell}]]\]"
    }
    Net {
      return "\[get_nets [names_text [lmap net $objects {get_full_name $net}]]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [names_text [lmap cell $objects {format */%s [get_name $cell]}]]\]"
    }
  }
  refuse "no way to write objects of type $type"
}

proc is_objects {word} {
  if {![string is list $word] || ![llength $word]} {
    return 0
  }
  set type [object_type [lindex $word 0]]
  if {$type eq ""} {
    return 0
  }
  foreach object $word {
    if {[object_type $object] ne $type} {
      return 0
    }
  }
  return 1
}

proc word_text {word} {
  if {[is_objects $word]} {
    return [objects_text $word]
  }
  return [list $word]
}

# port budgets as numbers
# OpenSTA takes the clock arrival at a reference pin late for a -max delay
# and early for a -min delay, for inputs and outputs alike. An input delay
# adds it to the budget, and an output delay subtracts it.
proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    refuse "no $side clock arrival at [get_full_name $pin]"
  }
  return $time
}

set references {}
proc budget_commands {command arguments} {
  set clock ""
  set reference ""
  set flags {}
  set sides {}
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr i]]
        if {[is_objects $clock]} {
          set clock [get_name [lindex $clock 0]]
        }
      }
      -reference_pin {
        set reference [lindex $arguments [incr i]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        if {$reference ne ""} {
          refuse "$command with -clock_fall and a reference pin"
        }
        lappend flags $word
      }
      -rise - -fall - -add_delay - -network_latency_included - -source_latency_included {
        lappend flags $word
      }
      default {
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2} {
    refuse "$command $arguments: expected a delay and ports"
  }
  lassign $values delay ports
  set clock_words [expr {$clock eq "" ? {} : [list -clock $clock]}]
  if {$reference eq ""} {
    return [list [join [list $command {*}$clock_words {*}$flags {*}[lmap side $sides {format -%s $side}] $delay [objects_text $ports]]]]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set result {}
  foreach side $sides {
    set time [arrival $reference $side]
    set pin [get_full_name $reference]
    if {[dict exists $::references $clock pin] && [dict get $::references $clock pin] ne $pin} {
      refuse "$clock has two reference pins, [dict get $::references $clock pin] and $pin"
    }
    dict set ::references $clock pin $pin
    dict set ::references $clock $side $time
    set value [format %.2f [expr {$delay + $sign * $time}]]
    if {$value eq "-0.00"} {
      set value 0.00
    }
    lappend result [join [list $command {*}$clock_words {*}$flags -$side $value [objects_text $ports]]]
  }
  return $result
}

proc command_lines {command arguments} {
  if {$command in {set_input_delay set_output_delay}} {
    return [budget_commands $command $arguments]
  }
  return [list [join [list $command {*}[lmap word $arguments {word_text $word}]]]]
}

# A line longer than the limit is broken between names with a backslash.
proc wrapped {line} {
  set limit 110
  if {[string length $line] <= $limit} {
    return $line
  }
  set rows {}
  set row ""
  foreach word [split $line " "] {
    if {$row ne "" && [string length "$row $word"] > $limit - 2} {
      lappend rows "$row \\"
      set row "    $word"
    } elseif {$row eq ""} {
      set row $word
    } else {
      append row " $word"
    }
  }
  lappend rows $row
  return [join $rows \n]
}

proc comment_lines {text} {
  set rows {}
  set row "#"
  foreach word [split $text " "] {
    if {[string length "$row $word"] > 78} {
      lappend rows $row
      set row "#"
    }
    append row " $word"
  }
  lappend rows $row
  return $rows
}

# file text
# Comments are kept. A comment block before an if statement keeps its label
# only, since its sentences explain a condition that the plain file does not
# hold. The statements that find the mean arrival give way to a note of the
# arrivals, and a paragraph left without commands joins the next one.
set emitted {}
foreach statement $statements {
  lassign $statement last text
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  foreach record [expr {[dict exists $recorded $last] ? [dict get $recorded $last] : {}}] {
    lassign $record command arguments
    dict lappend emitted $last {*}[command_lines $command $arguments]
  }
}

set arrival_note {}
if {[dict size $references]} {
  set parts {}
  dict for {clock times} $references {
    lappend parts [format "%s at %s (%.2f ps late, %.2f ps early)" $clock [dict get $times pin] \
      [dict get $times max] [dict get $times min]]
  }
  set arrival_note [comment_lines "Each budget counts from the mean clock arrival at the registers, which is taken at a register clock pin near that mean at $tag: [join $parts {, and }]. A -max delay below adds the late arrival to an input's budget or subtracts it from an output's, and a -min delay does the same with the early one, so the numbers hold only with propagated clocks and the derates above."]
}

# The title line of the SDC stays second, after the line that names this
# script.
set file_lines [list "# Generated from the routed $top at $tag by scripts/handoff_sdc.tcl (make handoff)"]
set index 0
if {[string index [lindex $statements 0 1] 0] eq "#"} {
  lappend file_lines [lindex $statements 0 1] ""
  set index 1
}
set paragraph {}
set paragraph_has_command 0
set comments {}
set noted 0
foreach statement [lrange $statements $index end] {
  lassign $statement last text
  set next [lindex $statements [incr index] 1]
  if {$text eq ""} {
    if {$paragraph_has_command} {
      lappend file_lines {*}$paragraph ""
      set paragraph {}
      set paragraph_has_command 0
    }
    continue
  }
  if {[string index $text 0] eq "#"} {
    lappend comments $text
    if {[string index $next 0] ne "#"} {
      if {[regexp {^if\M} $next]} {
        set comments [lrange $comments 0 0]
      }
      lappend paragraph {*}$comments
      set comments {}
    }
    continue
  }
  if {[dict exists $emitted $last]} {
    foreach line [dict get $emitted $last] {
      lappend paragraph [wrapped $line]
    }
    set paragraph_has_command 1
    continue
  }
  set word [lindex [regexp -inline {^\S+} $text] 0]
  if {$word eq "source"} {
    if {[lindex $text 1] ne $arrival_procedures} {
      refuse "$sdc_name sources [lindex $text 1], which the writer does not follow"
    }
  } elseif {[string match "*at_mean_arrival*" $text]} {
    if {!$noted && [llength $arrival_note]} {
      lappend paragraph {*}$arrival_note {set_propagated_clock [all_clocks]}
      set paragraph_has_command 1
      set noted 1
    }
  } elseif {$word ni {set lappend unset for foreach if}} {
    refuse "$sdc_name line $last: '$word' is not a command that the writer knows"
  }
}
lappend file_lines {*}$paragraph
while {[lindex $file_lines end] eq ""} {
  set file_lines [lrange $file_lines 0 end-1]
}

set temporary $output_file.new
set stream [open $temporary w]
puts $stream [join $file_lines \n]
close $stream
file rename -force $temporary $output_file
puts "handoff sdc $mode $tag: [dict size $emitted] statements written to $output_file"
dict for {clock times} $references {
  puts [format "handoff sdc %s %s: %s arrival %.2f ps late, %.2f ps early, at %s" $mode $tag $clock \
    [dict get $times max] [dict get $times min] [dict get $times pin]]
}
