# Registers without a clock edge and endpoints without a timed path, in the constraints as read

# Roles of the arcs from a clock pin whose start edge clocks the register
set clocking_roles {setup {Reg Clk to Q} {Latch En to Q}}

proc edges_from {pin roles} {
  set edges {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] in $roles} {
        foreach arc [$edge timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    $iterator finish
  }
  return [lsort -unique $edges]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# A register counts as clocked when a clock reaches its clock pin with an
# edge that its cell is triggered by. A clock that arrives with the other
# edge only (a clock gate whose rising arc the timer has dropped) clocks
# nothing. An endpoint counts as timed when it has a finite setup slack.
# Pins held by case analysis or tie cells are left out. Hardened blocks and
# SRAMs are not registers to the timer, so their input pins with a setup
# check are taken as endpoints too.
proc timing_gaps {} {
  # The search must have run before arrivals are read: reading one first
  # crashes the timer when clocks are propagated.
  worst_slack -max

  set unclocked {}
  set registers 0
  foreach pin [all_registers -clock_pins] {
    if {[constant $pin]} {
      continue
    }
    incr registers
    set clocked 0
    if {[llength [get_property $pin clocks]]} {
      foreach edge [edges_from $pin $::clocking_roles] {
        if {[finite [get_property $pin arrival_max_$edge]]} {
          set clocked 1
        }
      }
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $pin]
    }
  }

  set endpoints {}
  foreach pin [all_registers -data_pins] {
    lappend endpoints $pin $pin
  }
  foreach cell [get_cells -quiet -filter "ref_name !~ *_ASAP7_75t_*" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      foreach vertex [$pin vertices] {
        set iterator [$vertex in_edge_iterator]
        while {[$iterator has_next]} {
          if {[[$iterator next] role] eq "setup"} {
            lappend endpoints $pin $pin
            break
          }
        }
        $iterator finish
      }
    }
  }
  foreach port [all_outputs] {
    lappend endpoints $port [sta::get_port_pin $port]
  }
  set unconstrained {}
  set count 0
  foreach {object pin} $endpoints {
    if {[constant $pin]} {
      continue
    }
    incr count
    if {![finite [get_property $object slack_max]]} {
      lappend unconstrained [get_full_name $object]
    }
  }
  return [list registers $registers unclocked $unclocked endpoints $count unconstrained [lsort -unique $unconstrained]]
}
