# Kit libraries of one corner and the flat design of both levels, for the scripts that time stsr_top in OpenSTA

source [file join [file dirname [file dirname [file normalize [info script]]]] flow kit_liberty.tcl]

# Each file that the environment names must exist. The caller's refuse
# stops the session.
proc require_files {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      refuse "$name '[expr {[info exists ::env($name)] ? $::env($name) : ""}]' does not exist"
    }
  }
}

# the kit's tag of a corner
proc corner_tag {corner} {
  set tags {slow SS typical TT fast FF}
  if {![dict exists $tags $corner]} {
    refuse "no corner '$corner'"
  }
  return [dict get $tags $corner]
}

# The kit's cells come first, since the first library read sets the units
# (ps and fF) in which the constraints are written. The SRAMs have a typical
# view only, which serves every corner.
proc read_kit_libraries {platform tag} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      if {[catch {kit_liberty $platform $group $vt $tag *} libraries]} {
        refuse $libraries
      }
      foreach library $libraries {
        read_liberty $library
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# Cells without a Liberty view (taps, fill) are left as empty boxes. Every
# tile copy gets the tile's own extraction under its instance path. The
# tile copies are returned.
proc read_flat_levels {top block} {
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  if {![link_design $top]} {
    refuse "the netlists do not link"
  }
  set tiles [get_cells -quiet -filter "ref_name == $block" *]
  if {[llength $tiles] == 0} {
    refuse "$top holds no $block"
  }
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  return $tiles
}
