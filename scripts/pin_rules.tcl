# Edge and order rules of a level's pin constraint

set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set constraint [expr {[info exists ::env(PIN_CONSTRAINT)] ? $::env(PIN_CONSTRAINT) : "$root/constraints/$level.pins.tcl"}]
set rules_file $::env(RULES)

proc refuse {text} {
  puts "pin rules: cannot run: $text"
  exit 2
}

foreach path [list $constraint $::env(INPUT_DB)] {
  if {![file exists $path]} {
    refuse "no $path"
  }
}

# The constraint runs in the floorplan stage after the level's settings, and
# may use them.
source $root/flow/$level.cfg.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# recording stand-ins
# The commands that place pins only record what they are asked, so the rules
# come from the constraint as it is written, loops and queries included. An
# option that this script cannot turn into a rule stops it.
set rules {}
set edge_names {top north bottom south left west right east}

proc options {command words flags values} {
  set found {}
  while {[llength $words]} {
    set words [lassign $words word]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $values} {
      if {![llength $words]} {
        refuse "$command $word has no value"
      }
      set words [lassign $words value]
      dict lappend found $word $value
    } else {
      refuse "$command option '$word' is not read by this check"
    }
  }
  return $found
}

proc names_of {items} {
  global block
  lmap item $items {
    expr {[$block findBTerm $item] ne "NULL" ? $item : [get_name $item]}
  }
}

proc region_of {command text} {
  global edge_names
  if {![regexp {^(\w+):(\*|(-?[\d.]+)-(-?[\d.]+))$} $text -> edge range low high] || ![dict exists $edge_names $edge]} {
    refuse "$command region '$text' is not read by this check"
  }
  if {$range eq "*"} {
    return [list [dict get $edge_names $edge] * *]
  }
  list [dict get $edge_names $edge] $low $high
}

proc place_pin {args} {
  global rules
  set found [options place_pin $args {-force_to_die_boundary -placed_status} {-pin_name -layer -location -pin_size}]
  foreach key {-pin_name -layer -location} {
    if {![dict exists $found $key]} {
      refuse "place_pin without $key"
    }
  }
  lassign [lindex [dict get $found -location] 0] x y
  lappend rules [list fixed [lindex [dict get $found -pin_name] 0] [lindex [dict get $found -layer] 0] \
    [format %.4f $x] [format %.4f $y]]
}

proc set_io_pin_constraint {args} {
  global rules block
  set found [options set_io_pin_constraint $args {-group} {-pin_names -region -direction}]
  if {![dict exists $found -region]} {
    refuse "set_io_pin_constraint without -region"
  }
  set names {}
  if {[dict exists $found -pin_names]} {
    set names [names_of [lindex [dict get $found -pin_names] 0]]
  }
  if {[dict exists $found -direction]} {
    set direction [string toupper [lindex [dict get $found -direction] 0]]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction} {
        lappend names [$bterm getName]
      }
    }
  }
  lassign [region_of set_io_pin_constraint [lindex [dict get $found -region] 0]] edge low high
  foreach name $names {
    lappend rules [list region $name $edge $low $high]
  }
}

proc place_pins {args} {
  global rules
  set found [options place_pins $args {-random -min_distance_in_tracks -annealing} \
    {-hor_layers -ver_layers -min_distance -corner_avoidance -exclude -random_seed -group_pins -write_pin_placement}]
  if {[dict exists $found -exclude]} {
    foreach region [dict get $found -exclude] {
      lassign [region_of place_pins $region] edge low high
      lappend rules [expr {$low eq "*" ? [list exclude $edge] : [list forbid $edge $low $high]}]
    }
  }
}

proc exclude_io_pin_region {args} {
  global rules
  set found [options exclude_io_pin_region $args {} {-region}]
  foreach region [dict get $found -region] {
    lassign [region_of exclude_io_pin_region $region] edge low high
    lappend rules [expr {$low eq "*" ? [list exclude $edge] : [list forbid $edge $low $high]}]
  }
}

if {[catch {source $constraint} message]} {
  refuse "$constraint stopped: $message"
}

# rules
set die [$block getDieArea]
set file [open $rules_file w]
puts $file "# pin rules of $level from [file tail $constraint]"
puts $file [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $units}
}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    puts $file "port [$bterm getName]"
  }
}
foreach rule $rules {
  puts $file [join $rule " "]
}
close $file
puts "pin rules: [llength $rules] rules of [file tail $constraint] written to $rules_file"
