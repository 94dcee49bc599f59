# Every register and macro clock pin of the design. The SRAMs' BIST clock pins
# share the functional clock's net but are listed all the same.
proc clock_sinks {} {
  set sinks [sta::all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if { [string match *_CLK [get_property $pin lib_pin_name]] && $pin ni $sinks } {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The late (max) or early (min) arrival of the rising clock at a sink, less the
# time of the clock edge that launched it, for each clock that reaches it.
# Paths through a clock gate's enable carry data tags and are skipped.
proc clock_arrivals {pin {min_max max}} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $min_max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] match clock mark kind] } {
      continue
    }
    set edge [expr {$mark == "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if { ![dict exists $found $clock]
         || ($min_max == "max" && $time > [lindex [dict get $found $clock] 0])
         || ($min_max == "min" && $time < [lindex [dict get $found $clock] 0]) } {
      dict set found $clock [list $time $kind]
    }
  }
  $paths finish
  return $found
}
