# Spare cells for metal-only fixes, placed in clusters before the rest

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Cells already placed (taps, macros with their halo) block the rows.
set halo [expr {round($macro_halo * $units)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend blocked [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# The first free x at or after x in a row, for a cell of the given width
proc free_x {x width row_low row_high} {
  global blocked site_width
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y1 > $row_low && $y0 < $row_high && $x1 > $x && $x0 < $x + $width} {
        set x [expr {int(ceil(double($x1) / $site_width)) * $site_width}]
        set moved 1
      }
    }
  }
  return $x
}

# clusters
# Cells fill the cluster's rows from its south-west corner, each row up to
# the cluster's width. Every input is tied low by a tie cell of its own
# cluster, a tie cell for each group of inputs, and outputs stay open.
set placed 0
foreach {cluster x_um y_um} $spare_clusters {
  set masters {}
  set inputs 0
  foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters $master
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs $count
      }
    }
  }
  set tie_master [$db findMaster $spare_tie]
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  set masters [concat [lrepeat $ties $tie_master] $masters]

  set x_start [expr {int(round($x_um * $units / $site_width)) * $site_width}]
  set x_end [expr {$x_start + round($spare_cluster_width * $units)}]
  set row_index [lsearch -integer -sorted -bisect -index 0 $rows [expr {round($y_um * $units)}]]
  set x $x_start
  set number 0
  set tie_nets {}
  set tied 0
  foreach master $masters {
    while 1 {
      lassign [lindex $rows $row_index] row_y row
      set row_high [expr {$row_y + [$master getHeight]}]
      set x [free_x $x [$master getWidth] $row_y $row_high]
      if {$x + [$master getWidth] <= $x_end} {
        break
      }
      incr row_index
      set x $x_start
    }
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$number"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend blocked [list $x $row_y [expr {$x + [$master getWidth]}] $row_high]
    set x [expr {$x + [$master getWidth]}]
    incr number
    incr placed

    if {$master eq $tie_master && [llength $tie_nets] < $ties} {
      set net [odb::dbNet_create $block "spare_${cluster}_tie[llength $tie_nets]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend tie_nets $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
        incr tied
      }
    }
  }
}
# supplies and dont_touch
# The supply pins are joined here, because a dont_touch cell can't be
# connected later. The dont_touch keeps the cells and their tie nets out of
# repair, Vt recovery and the scan stitching.
foreach {supply type} {VDD POWER VSS GROUND} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $supply]
    $net setSpecial
    $net setSigType $type
  }
  dict set supply_nets $supply $net
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    continue
  }
  dict for {supply net} $supply_nets {
    [$inst findITerm $supply] connect $net
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "spares: $placed cells in [expr {[llength $spare_clusters] / 3}] clusters"
