# Floorplan and scan targets of a placed level (LEVEL, DEF and optional SETTINGS from the environment)

set level $::env(LEVEL)
set def_file $::env(DEF)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : ""}]
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set build [file dirname [file normalize $def_file]]
if {$settings eq ""} {
  set settings $root/flow/$level.cfg.tcl
}
source $settings

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# targets of the specification
set targets {
  stsr_tile {signal_top M5 supply_top M5 utilization {55 65}}
  stsr_top {signal_top M7 supply_top M9 utilization {0 100}}
}
set signal_top [dict get $targets $level signal_top]
set supply_top [dict get $targets $level supply_top]
lassign [dict get $targets $level utilization] low_util high_util

# views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro_lef $macro_lefs {
  read_lef $macro_lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
proc um {value} {
  global units
  expr {double($value) / $units}
}
proc level_of {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# settings
lassign [split $signal_layers -] low_layer high_layer
verdict [expr {[level_of $high_layer] <= [level_of $signal_top]}] "signal routing ends at $high_layer, at most $signal_top"
set grid_top [lindex [lsort -command {apply {{a b} {expr {[level_of $a] - [level_of $b]}}}} \
  [concat $grid_pin_layers [lmap {layer width spacing pitch offset} $grid_straps {set layer}]]] end]
verdict [expr {[level_of $grid_top] <= [level_of $supply_top]}] "power grid ends at $grid_top, at most $supply_top"
verdict [expr {$scan_chain_max <= 3000}] "scan chains are capped at $scan_chain_max flops, at most 3000"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
verdict [expr {abs($die_w - $die_width) < 0.01 && abs($die_h - $die_height) < 0.01}] \
  "die is [format %.2f $die_w] x [format %.2f $die_h] um as set"
if {$level eq "stsr_tile"} {
  verdict [expr {abs($die_w - $die_h) < 0.3}] "tile is square"
} else {
  set ratio [expr {$die_w / $die_h}]
  verdict [expr {$ratio > 1.9 && $ratio < 2.1}] "outline is [format %.2f $ratio]:1 with the long edge north"
}

# placement and utilization
set cell_area 0
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"
verdict [expr {$outside == 0}] "every cell lies in the core ($outside outside)"
verdict [expr {$utilization >= $low_util && $utilization <= $high_util}] \
  "utilization [format %.1f $utilization] %, within $low_util to $high_util %"

# pins
# The side of a pin is the die edge that its shape touches.
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
    }
  }
  return none
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}
set wrong_side {}
set high_pins {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  set expected west
  if {$level eq "stsr_tile" || [regexp {^(pw|px)_} $name]} {
    set expected north
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
    set expected south
  }
  if {$side ne $expected} {
    lappend wrong_side "$name ($side)"
  }
  if {[level_of [pin_layer $bterm]] > [level_of $signal_top]} {
    lappend high_pins $name
  }
  if {$side eq "north"} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend north [list [expr {[$box xMin] + [$box xMax]}] $name]
  }
}
verdict [expr {[llength $wrong_side] == 0}] "pins on their edges [lrange $wrong_side 0 5]"
verdict [expr {[llength $high_pins] == 0}] "pins at or below $signal_top [lrange $high_pins 0 5]"

# north order of the top
if {$level eq "stsr_top"} {
  set order [list pw_valid pw_ready pw_frame\[0\] pw_frame\[1\] pw_bank]
  foreach {bus width} {pw_addr 8 pw_data 128 px_data 40} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend order "$bus\[$bit\]"
    }
  }
  lappend order px_valid px_ready px_line px_frame
  set placed [lmap item [lsort -integer -index 0 $north] {lindex $item 1}]
  set first_wrong ""
  foreach want $order got $placed {
    if {$want ne $got} {
      set first_wrong "$want where $got stands"
      break
    }
  }
  verdict [expr {$first_wrong eq ""}] "north pins in order west to east $first_wrong"
}

# supply layers
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level_of $supply_top]} {
        incr high_supply
      }
    }
  }
}
verdict [expr {$high_supply == 0}] "supply wires at or below $supply_top ($high_supply above)"

# keep-outs
# No cell in the strip along the tile's north edge, nor in a macro's halo.
set intruders 0
if {$level eq "stsr_tile"} {
  foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMax] > [$core yMax]} {
      incr intruders
    }
  }
}
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
set halo_dbu [expr {round($macro_halo * $units)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "keep-outs free of cells ($intruders inside)"

# macros of the top
if {$level eq "stsr_top"} {
  set tiles {}
  set srams {}
  foreach macro $macros {
    set name [$macro getName]
    if {[[$macro getMaster] getName] eq "stsr_tile" && [regexp {(\d+)\D*$} $name -> index]} {
      dict set tiles $index $macro
    }
    if {[regexp {u_sram_f(\d)_b(\d)} $name -> frame bank]} {
      dict set srams $frame $bank $macro
    }
  }
  verdict [expr {[dict size $tiles] == 2 * $tile_columns}] "[dict size $tiles] tiles in two rows"
  set bad_tiles {}
  dict for {index tile} $tiles {
    set column [expr {$index % $tile_columns}]
    set row [expr {$index / $tile_columns}]
    if {[$tile getOrient] ne "R0"} {
      lappend bad_tiles "$index turned [$tile getOrient]"
    }
    set box [$tile getBBox]
    if {$column > 0} {
      set gap [um [expr {[$box xMin] - [[[dict get $tiles [expr {$index - 1}]] getBBox] xMax]}]]
      if {$gap <= 0 || $gap > 10.0} {
        lappend bad_tiles "$index channel $gap um"
      }
    }
    if {$row > 0} {
      set gap [um [expr {[[[dict get $tiles [expr {$index - $tile_columns}]] getBBox] yMin] - [$box yMax]}]]
      if {$gap <= 0 || $gap > 10.0} {
        lappend bad_tiles "$index row channel $gap um"
      }
    }
  }
  verdict [expr {[llength $bad_tiles] == 0}] "tiles in R0 with channels of at most 10 um [lrange $bad_tiles 0 5]"

  set bad_srams {}
  set pair_x {}
  dict for {frame banks} $srams {
    set west [dict get $banks 0]
    set east [dict get $banks 1]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend bad_srams "frame $frame turned [$west getOrient] [$east getOrient]"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 15 || $channel > 25} {
      lappend bad_srams "frame $frame channel $channel um"
    }
    dict set pair_x $frame [[$west getBBox] xMin]
  }
  verdict [expr {[dict size $srams] == 3 && [llength $bad_srams] == 0}] \
    "SRAM pairs face each other across their channels [lrange $bad_srams 0 5]"
  verdict [expr {[dict get $pair_x 2] < [dict get $pair_x 1] && [dict get $pair_x 1] < [dict get $pair_x 0]}] \
    "SRAM pairs run from frame 2 in the west to frame 0 in the east"
}

# spare cells
# Each cluster of the settings holds its whole mix near its corner, fixed
# and RVT, with every input on a tie cell and every output open.
set spare_names {}
if {[info exists spare_clusters]} {
  set mix_count 0
  set mix_inputs 0
  foreach {name count} $spare_mix {
    incr mix_count $count
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr mix_inputs $count
      }
    }
  }
  set expected [expr {$mix_count + ($mix_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
      dict lappend members $cluster $inst
      dict set spare_names [$inst getName] 1
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  foreach {cluster x_um y_um} $spare_clusters {
    set found [expr {[dict exists $members $cluster] ? [dict get $members $cluster] : {}}]
    set faults {}
    foreach inst $found {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      if {[um $x] < $x_um - 0.01 || [um $x] > $x_um + $spare_cluster_width || [um $y] < $y_um - 0.3 || [um $y] > $y_um + 5} {
        lappend faults "$name stands at [format {%.2f %.2f} [um $x] [um $y]]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
      }
      if {![regexp {_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
        lappend faults "$name is [[$inst getMaster] getName]"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set tie 0
          if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
              if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
                set tie 1
              }
            }
          }
          if {!$tie} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![regexp {^TIE} [[$inst getMaster] getName]]} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
    verdict [expr {[llength $found] == $expected && [llength $faults] == 0}] \
      "spare cluster $cluster holds [llength $found] of $expected cells, fixed, RVT, inputs tied and outputs open [lrange $faults 0 3]"
  }
  puts "spare cells: [dict size $spare_names] of $cells cells, [format %.2f [expr {100.0 * [dict size $spare_names] / $cells}]] %"
}

# scan chains
# Each chain is traced from its input port through scan flops and tiles to its
# output port. Buffers and inverters that repair put into a link are followed.
proc loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set chained {}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_in} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach input $scan_inputs {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set ending ""
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    foreach load [loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[regexp {^scan_out} [$load getName]]} {
          set ending [$load getName]
        }
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
        incr length
        dict incr chained [$next getName]
        set net [[$next findITerm QN] getNet]
      } elseif {[[[$load getInst] getMaster] isBlock] && [regexp {^scan_in} [[$load getMTerm] getName]]} {
        set next [$load getInst]
        set net [[$next findITerm scan_out] getNet]
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq "" || $net eq "NULL"} {
      break
    }
  }
  verdict [expr {$ending ne "" && $length <= $scan_chain_max}] "chain $input reaches [expr {$ending eq "" ? "no scan output" : $ending}] through $length flops of this level"
}

set unchained 0
set doubled 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $spare_names [$inst getName]]} {
    continue
  }
  if {[regexp {^SDF[HL]x} $master]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    } elseif {[dict get $chained [$inst getName]] > 1} {
      incr doubled
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master] && ![regexp {_sync[./]} [$inst getName]]} {
    incr plain
  }
}
verdict [expr {$unchained == 0 && $doubled == 0}] "every scan flop in one chain ($unchained in none, $doubled in two)"
verdict [expr {$plain == 0}] "every flop outside the synchronizers is a scan flop ($plain are not)"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of the checks failed"
exit [expr {$failures ? 1 : 0}]
