# Port arcs of stsr_top at one corner, from its timing model or flat through both levels

set top stsr_top
set block stsr_tile
set view $::env(VIEW)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)

proc refuse {text} {
  puts "port timing: cannot run: $text"
  exit 2
}

set inputs {}
if {$view eq "model"} {
  set inputs {MODEL_LIB WRAPPER}
} elseif {$view eq "flat"} {
  set inputs {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF}
} else {
  refuse "no view '$view' (model or flat)"
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    refuse "$name '[expr {[info exists ::env($name)] ? $::env($name) : ""}]' does not exist"
  }
}
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  refuse "no corner '$corner'"
}

# design
source $root/scripts/read_levels.tcl
read_kit_libraries $platform [dict get $corner_tags $corner]
if {$view eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  if {![link_design ${top}_wrapper]} {
    refuse "the wrapper does not link"
  }
} else {
  read_flat_levels $top $block
}

# constraints
# The same as the models were written from: the functional constraints
# without drivers, clocks propagated and scan enable left free. Uncertainty
# is taken out, so that each figure is the arc alone.
set timing_model 1
set clock_tree_built 1
read_sdc $root/constraints/$top.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty 0 [all_clocks]
if {[info exists ::env(NO_DERATE)] && $::env(NO_DERATE)} {
  unset_timing_derate
}

# arcs
# With the capture edge at the period T and the start's arrival a, an
# input's setup arc is T - slack - a and its hold arc a - slack. An output's
# arc is its arrival from the clock edge at the clock port, and a path from
# an input to an output counts from the input's arrival.
set compared [get_ports {pw_* px_* reg_* scan_in* scan_out*}]
set figures {}
proc keep {key value rule} {
  upvar figures figures
  if {![dict exists $figures $key] || ($rule eq "max" && $value > [dict get $figures $key]) || ($rule eq "min" && $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

foreach port [lsort -dictionary [lmap port $compared {expr {[get_property $port direction] eq "input" ? [get_name $port] : [continue]}}]] {
  foreach {delay check} {max setup min hold} {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set points [get_property $path_end points]
      set start [get_property [lindex $points 0] arrival]
      set end [get_property [lindex $points end] arrival]
      set slack [get_property $path_end slack]
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint is_port]} {
        set rule [expr {$delay eq "max" ? "max" : "min"}]
        keep [list $port [get_name $endpoint] comb_$delay] [expr {$end - $start}] $rule
      } else {
        set clock [get_property $path_end endpoint_clock]
        set period [get_property $clock period]
        set arc [expr {$check eq "setup" ? $period - $slack - $start : $start - $slack}]
        keep [list $port [get_name $clock] $check] $arc max
      }
    }
  }
}

# Outputs are measured from the registers alone, with paths from the inputs
# cut.
set_false_path -from [all_inputs]
foreach port [lsort -dictionary [lmap port $compared {expr {[get_property $port direction] eq "output" ? [get_name $port] : [continue]}}]] {
  foreach delay {max min} {
    foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path_end startpoint_clock]
      set end [get_property [lindex [get_property $path_end points] end] arrival]
      keep [list $port [get_name $clock] out_$delay] $end $delay
    }
  }
}

set file [open $figures_file w]
puts $file "# port arcs of $top, $view, $corner (ps): port, clock or other port, arc, figure"
dict for {key value} $figures {
  puts $file [format "%s %.2f" [join $key " "] $value]
}
close $file
puts "port timing $view $corner: [dict size $figures] arcs written to $figures_file"
