# SPARE CELLS
# Clusters of unused cells for metal-only changes. Each cluster is named
# spare_NN_ROLE, with its own tie cells spare_NN_tieK on nets spare_NN_lowK.
# Every input is tied low, so the flops sit in reset with their clocks held,
# on no clock tree and in no scan chain, and every output is left open. A net
# never takes its tie cell's name, since SPEF would read its nodes as the
# cell's pins.

# Every later global_connect warns once for each dont_touch spare.
suppress_message ODB 383

proc spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend spares $inst
    }
  }
  return $spares
}

proc spare_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] == "INPUT" } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc place_spares {mix radius count} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out $::env(LEVEL_DIR)/reports

  # CELLS TO COVER
  # Every placed cell with a signal output counts. Antenna diodes, fill and
  # macros do not.
  set channel [open $out/spare_cells.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match *antenna* [$master getName]] } {
      continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] == "OUTPUT" } {
        incr outputs
      }
    }
    if { $outputs == 0 } {
      continue
    }
    set box [$inst getBBox]
    puts $channel [format "%.2f %.2f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  close $channel
  puts [exec python3 $::env(FLOW_DIR)/spare_sites.py $out/spare_cells.txt $out/spare_sites.txt \
    --radius $radius --count $count]

  # ROWS
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $row [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set site_width [[[lindex [dict get $rows [lindex $row_ys 0]] 0 0] getSite] getWidth]

  # CLUSTERS
  set tie_master [$db findMaster sg13g2_tielo]
  set tie_fanout 8
  set channel [open $out/spare_sites.txt]
  set sites [split [string trim [read $channel]] "\n"]
  close $channel
  set cluster 0
  set spares {}
  foreach site $sites {
    lassign $site site_x site_y
    set prefix [format spare_%02d $cluster]
    set members {}
    set inputs {}
    foreach {role name} $mix {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      lappend members $inst
      foreach pin [spare_input_pins $master] {
        lappend inputs [$inst findITerm $pin]
      }
    }
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$ties]
      set net [odb::dbNet_create $block ${prefix}_low$ties]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend members $tie
      incr ties
    }

    # Two rows of about equal width, centred on the site, for the
    # legaliser to settle.
    set widths {0 0}
    set placed {{} {}}
    foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
      set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
      lset placed $row [concat [lindex $placed $row] [list $inst]]
      lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
    }

    # Rows are split by macros and their halos. The pair of rows nearest the
    # site, counting the step to each row's nearest segment, takes the cluster.
    set target_x [dbu $site_x]
    set target_y [dbu $site_y]
    set best {}
    foreach row_y $row_ys {
      set upper [expr {$row_y + $row_height}]
      if { abs($row_y - $target_y) > [dbu 60.0] || ![dict exists $rows $upper] } {
        continue
      }
      set choice [list [expr {abs($row_y - $target_y)}]]
      foreach level [list $row_y $upper] {
        set segments [lmap segment [dict get $rows $level] {
          lassign $segment dbrow orient left right
          list [expr {$target_x < $left ? $left - $target_x : ($target_x > $right ? $target_x - $right : 0)}] \
            $level {*}$segment
        }]
        set nearest [lindex [lsort -integer -index 0 $segments] 0]
        lset choice 0 [expr {[lindex $choice 0] + [lindex $nearest 0]}]
        lappend choice [lrange $nearest 1 end]
      }
      if { $best == {} || [lindex $choice 0] < [lindex $best 0] } {
        set best $choice
      }
    }
    if { $best == {} } {
      error "no pair of rows within 60 um of spare site $site"
    }
    foreach row {0 1} {
      lassign [lindex $best [expr {$row + 1}]] row_y dbrow orient row_left row_right
      set x [expr {[dbu $site_x] - [lindex $widths $row] / 2}]
      set x [expr {max($row_left, min($x, $row_right - [lindex $widths $row]))}]
      set x [expr {$row_left + (($x - $row_left) / $site_width) * $site_width}]
      foreach inst [lindex $placed $row] {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    }
    lappend spares {*}$members
    incr cluster
  }

  # Supplies first, since global_connect passes over dont_touch cells.
  global_connect
  foreach inst $spares {
    if { ![spare_flop $inst] } {
      $inst setDoNotTouch 1
    }
  }
  return $cluster
}

# The tree builder stops on a dont_touch flop (ODB-0370), so the spare flops
# are held only once the tree is built.
proc hold_spare_flops {} {
  set count 0
  foreach inst [spare_insts] {
    if { [spare_flop $inst] } {
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

proc fix_spares {} {
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
  }
}

# Spares by master, apart from the logic, with the area of each.
proc report_spares {file} {
  set counts {}
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match sg13g2_fill* [$master getName]] } {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if { [string match spare_* [$inst getName]] } {
      dict incr counts [$master getName]
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-20s %6s" master count]
  dict for {master count} $counts {
    puts $channel [format "%-20s %6d" $master $count]
  }
  puts $channel [format "spare area %.1f um2 of %.1f um2 standard cells, %.2f%%" $spare_area $cell_area \
    [expr {100.0 * $spare_area / $cell_area}]]
  puts $channel [format "logic area without spares %.1f um2" [expr {$cell_area - $spare_area}]]
  close $channel
}
