# Kit Liberty files of one cell group, threshold and corner for OpenSTA

# The SEQ group comes from the copy in GATE_LIBERTY (make gate-liberty), in
# which the clock gates keep their rising arc under case analysis. The files
# come in the order of glob, as each caller read them before.
proc kit_liberty {platform group vt tag date} {
  set folder $platform/lib/NLDM
  if {$group eq "SEQ"} {
    if {![info exists ::env(GATE_LIBERTY)]} {
      error "kit liberty: GATE_LIBERTY names no folder"
    }
    set folder $::env(GATE_LIBERTY)
  }
  set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
  if {![llength $files]} {
    error "kit liberty: no $group $vt $tag Liberty in $folder"
  }
  return $files
}
