# Routed layers and wire length of the top's nets that join partitions, by bus.
# Usage: openroad -exit scripts/bus_report.tcl with TOP_DB set.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set buses {
  smp_ {smp_}
  wrap_ {wrap_}
  out_ {out_w_in out_e_out}
  upd_ {upd_}
  rsp_ {rsp_}
  south {kernel_swap bypass mbist_ rst_n slot test_mode scan_en}
  scan {scan_in scan_out}
  adc {adc_data}
  clk {clk}
}
set stats {}
set straight_length 45.0              ;# a 40 um channel and the pins' reach
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "ftic_phase" } {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if { $pins == {} } {
    continue
  }
  set bus ""
  foreach {name prefixes} $buses {
    foreach prefix $prefixes {
      if { [string match $prefix* [lindex $pins 0]] } {
        set bus $name
        break
      }
    }
    if { $bus != "" } {
      break
    }
  }
  if { $bus == "" } {
    set bus other
  }
  set wire [$net getWire]
  set layers {}
  set length 0
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set box [odb::dbWirePathShape_shape_get $shape]
        if { [$box isVia] } {
          continue
        }
        dict incr layers [[$box getTechLayer] getName]
        set length [expr {$length + max([$box getDX], [$box getDY]) / 1000.0}]
      }
    }
  }
  dict lappend stats $bus [list [$net getName] [llength $pins] $length [dict keys $layers]]
}
dict for {bus nets} $stats {
  set total 0.0
  set longest 0.0
  set used {}
  set straight 0
  foreach entry $nets {
    lassign $entry name count length layers
    if { $length <= $straight_length } {
      incr straight
    }
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    foreach layer $layers {
      dict incr used $layer
    }
  }
  puts [format "%-6s nets %4d  within %.0f um %4d  mean %7.1f um  longest %7.1f um  layers %s" $bus \
    [llength $nets] $straight_length $straight [expr {$total / [llength $nets]}] $longest [lsort [dict keys $used]]]
}
