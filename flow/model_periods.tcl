# Minimum periods of a written timing model raised to the period checks inside

# periods gives the longest period check (ps) on the pins of each clock,
# by the name of the clock's source port. Each of them must have its
# minimum period group in the model, or the model would claim a shorter
# period than the level can run at.
proc raise_model_periods {path periods} {
  set file [open $path]
  set text [read $file]
  close $file
  dict for {name limit} $periods {
    set pattern "(related_pin : \"$name\";\\s*timing_type : minimum_period;\\s*rise_constraint\\(scalar\\) \\x7b\\s*values\\(\")(\[\\d.\]+)(\"\\);\\s*\\x7d\\s*fall_constraint\\(scalar\\) \\x7b\\s*values\\(\")(\[\\d.\]+)"
    if {![regexp $pattern $text match head rise middle fall]} {
      error "views: [file tail $path] has no minimum period of $name to raise to [format %.5f $limit]"
    }
    if {$limit > $rise} {
      set value [format %.5f $limit]
      regsub $pattern $text "\\1$value\\3$value" text
      puts "views: $name minimum period $rise raised to $value by a period check inside"
    }
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
