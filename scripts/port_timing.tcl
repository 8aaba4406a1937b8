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
source $root/scripts/read_levels.tcl
require_files $inputs
set tag [corner_tag $corner]

# design
read_kit_libraries $platform $tag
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
# without drivers, clocks propagated, scan enable left free and the hold
# checks from the resets restored, as the layout sessions do.
set timing_model 1
set clock_tree_built 1
read_sdc $root/constraints/$top.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_n rst_reg_n}]
if {[info exists ::env(NO_DERATE)] && $::env(NO_DERATE)} {
  unset_timing_derate
}

set figures {}
proc keep {key value rule} {
  upvar #0 figures figures
  if {![dict exists $figures $key] || ($rule eq "max" && $value > [dict get $figures $key]) || ($rule eq "min" && $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

# minimum period
# The models' minimum period holds the setup uncertainty, unlike their arcs,
# since a timer checks it as it stands. It is read before the uncertainty is
# taken out, as the larger of what the register paths need and the period
# checks of the cells on the clock.
foreach clock [all_clocks] {
  keep [list [get_name $clock] [get_name $clock] period] [sta::time_sta_ui [sta::find_clk_min_period $clock 0]] max
}
with_output_to_variable text {report_check_types -min_period -verbose -max_count 1000 -digits 3}
set period_checks [regexp -all -inline {Pin: (\S+)\s+[-\d.]+\s+period\s+-?([\d.]+)\s+min period} $text]
if {[llength $period_checks] == 0} {
  refuse "no period check in the report"
}
foreach {match name limit} $period_checks {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    refuse "period check on '$name', which is no pin"
  }
  foreach clock [get_property $pin clocks] {
    keep [list [get_name $clock] [get_name $clock] period] $limit max
  }
}

# Uncertainty is taken out, so that each figure is the arc alone.
set_clock_uncertainty 0 [all_clocks]

# arcs
# With the capture edge at the period T and the start's arrival a, an
# input's setup arc is T - slack - a and its hold arc a - slack. Under a
# path delay bound, which ignores clock latency, flat timing gives the
# path's delay plus the setup of its end, the share of the bound that the
# block takes (arc "bound"). A model can't hold that figure, since its arcs
# count from the clock edge at the pin, so the model's own paths under a
# bound are left out, and its setup arc is read against the clock below.
# An output's arc is its arrival from the clock edge at the clock port, and
# a path from an input to an output counts from the input's arrival.
set compared [get_ports {pw_* px_* reg_* scan_in* scan_out* rst_n rst_reg_n}]

# $checks pairs a path delay (max or min) with the name of its arc, and
# $ends narrows the paths.
proc input_arcs {port {checks {max setup min hold}} {ends {}}} {
  foreach {delay arc_name} $checks {
    foreach path_end [find_timing_paths -from [get_ports $port] {*}$ends -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set points [get_property $path_end points]
      set start [get_property [lindex $points 0] arrival]
      set end [get_property [lindex $points end] arrival]
      set slack [get_property $path_end slack]
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint is_port]} {
        keep [list $port [get_name $endpoint] comb_$delay] [expr {$end - $start}] $delay
        continue
      }
      set clock [get_property $path_end endpoint_clock]
      if {$delay eq "min"} {
        set arc [expr {$start - $slack}]
      } elseif {[$path_end is_path_delay]} {
        if {$::view eq "model"} {
          continue
        }
        set arc [expr {$end - $start + [sta::time_sta_ui [$path_end margin]]}]
        keep [list $port [get_name $clock] bound] $arc max
        continue
      } else {
        set arc [expr {[get_property $clock period] - $slack - $start}]
      }
      keep [list $port [get_name $clock] $arc_name] $arc max
    }
  }
}

foreach port [lsort -dictionary [lmap port $compared {expr {[get_property $port direction] eq "input" ? [get_name $port] : [continue]}}]] {
  input_arcs $port
}

# scan enable and test mode
# Neither has an input delay in this mode. The models time each against
# every clock from that clock's edge at the pin, so each gets a zero input
# delay against one clock at a time, and only that clock's ends count.
set controls {scan_en test_mode}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock [get_ports $controls]
  foreach port $controls {
    input_arcs $port {max setup min hold} [list -to $clock]
  }
}

# Test mode is held at 0 and should have no arc. It is timed once more
# without its case analysis, to show that the case analysis is what removes
# its arcs.
proc timed {port} {
  upvar #0 figures figures
  return [expr {$port in [lmap key [dict keys $figures] {lindex $key 0}]}]
}
if {![timed test_mode]} {
  unset_case_analysis [get_ports test_mode]
  set count [llength [find_timing_paths -from [get_ports test_mode] -group_path_count 100000 -endpoint_path_count 1]]
  puts "port timing $view $corner: test_mode has no arc, and $count path ends without its case analysis"
  set_case_analysis 0 [get_ports test_mode]
}

# resets against their clocks
# The 841 ps bound of the resets ignores clock latency, which a model's arc
# holds inside, so each reset's setup arc is read against its clock with
# the bound lifted, in both views.
unset_path_exceptions -from [get_ports {rst_n rst_reg_n}]
foreach port {rst_n rst_reg_n} {
  input_arcs $port {max setup}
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

# pulse width
# OpenSTA reports no pulse width check at all while a max delay between the
# two clocks is set, so those bounds, which only concern data paths, are
# lifted. The width needed at the clock port is the phase less the slack of
# the worst check. Each clock in turn gets a short phase on the side
# checked, so that its own worst check heads the report.
unset_path_exceptions -from [get_clocks clk_reg] -to [get_clocks clk]
unset_path_exceptions -from [get_clocks clk] -to [get_clocks clk_reg]
set phase 100.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set source [get_property $clock sources]
  foreach {side waveform} [list high [list 0 $phase] low [list 0 [expr {$period - $phase}]]] {
    create_clock -name $name -period $period -waveform $waveform $source
    set_propagated_clock [get_clocks $name]
    with_output_to_variable text {report_check_types -min_pulse_width -verbose -digits 3}
    if {![regexp {clock (\S+) \((?:rise|fall) edge\).*?required pulse width \((high|low)\)\s+[-\d.]+\s+actual pulse width\s+-+\s+(-?[\d.]+)\s+slack} $text match checked checked_side slack]
        || $checked ne $name || $checked_side ne $side} {
      refuse "no $side pulse width check of $name heads the report"
    }
    keep [list $name $name pulse_$side] [expr {$phase - $slack}] max
  }
  create_clock -name $name -period $period $source
  set_propagated_clock [get_clocks $name]
}

# insertion delay
# The models give it without derating, as they give their arcs, so the
# derates are taken out here.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clocks $clock -digits 3]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\n.*?\\n\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+) latency\\n" $text match early late]} {
      refuse "no $edge latency of $name"
    }
    keep [list $name $name latency_min_$edge] $early min
    keep [list $name $name latency_max_$edge] $late max
  }
}

# Every port looked at and left without an arc gets a line of its own, so
# that it is not mistaken for one that was never timed.
set examined [concat [lmap port $compared {get_name $port}] $controls [lmap clock [all_clocks] {get_name $clock}]]
set bare [lmap port [lsort -dictionary $examined] {expr {[timed $port] ? [continue] : $port}}]

set file [open $figures_file w]
puts $file "# port arcs of $top, $view, $corner (ps): port, clock or other port, arc, figure"
dict for {key value} $figures {
  puts $file [format "%s %.2f" [join $key " "] $value]
}
foreach port $bare {
  puts $file "$port - none -"
}
close $file
puts "port timing $view $corner: [dict size $figures] arcs and [llength $bare] ports without one written to $figures_file"
