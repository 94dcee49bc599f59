# REHEARSAL CHANGE
# Two spare inverters of one cluster go in series in front of one load pin,
# which keeps the function. The pin is chosen on the start's extracted
# parasitics, nearest to a free inverter pair first and by name among equals,
# so that the same database always gives the same choice.
set reach 40.0                     ;# um from the load pin to the pair's centre
set setup_floor 2.0                ;# ns at the load pin, worst of both corners
set hold_floor 0.3

# FREE INVERTER PAIRS
set pairs {}
foreach inst [spare_insts] {
  if { ![regexp {^(spare_\d+)_inv0$} [$inst getName] match cluster] } {
    continue
  }
  set second [$block findInst ${cluster}_inv1]
  if { $second == "NULL" || ![spare_free $inst] || ![spare_free $second] } {
    continue
  }
  set first_box [$inst getBBox]
  set second_box [$second getBBox]
  set x [expr {([$first_box xMin] + [$first_box xMax] + [$second_box xMin] + [$second_box xMax]) / 4}]
  set y [expr {([$first_box yMin] + [$first_box yMax] + [$second_box yMin] + [$second_box yMax]) / 4}]
  lappend pairs [list $cluster $x $y]
}
if { $pairs == {} } {
  error "no cluster has both inverters free"
}

# NETS LEFT OUT
# Clock nets, nets into a scan, clock or reset pin, port nets, tie nets and
# dont_touch nets are never chosen.
set excluded {}
foreach net [sta::find_all_clk_nets] {
  dict set excluded [$net getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] != "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
    dict set excluded $name 1
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      incr drivers
      if { [string match sg13g2_tie* [$master getName]] } {
        dict set excluded $name 1
      }
    } elseif { [[$iterm getMTerm] getSigType] == "CLOCK"
               || [[$iterm getMTerm] getName] in {SCD SCE RESET_B SET_B GATE} } {
      dict set excluded $name 1
    }
  }
  if { $drivers != 1 } {
    dict set excluded $name 1
  }
}

# CANDIDATES
set reach_dbu [dbu $reach]
set candidates {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [dict exists $excluded [$net getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if { !$ok } {
      continue
    }
    foreach pair $pairs {
      lassign $pair cluster x y
      set distance [expr {hypot($px - $x, $py - $y)}]
      if { $distance <= $reach_dbu } {
        lappend candidates [list [expr {round($distance)}] [pin_name $iterm] $cluster]
      }
    }
  }
}
set candidates [lsort -integer -index 0 [lsort -index 1 [lsort -index 2 $candidates]]]
note "candidates within $reach um of a free inverter pair: [llength $candidates] pin and pair combinations"

# CHOICE
set choice {}
foreach candidate $candidates {
  lassign $candidate distance name cluster
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || $pin == "" } {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if { [slack_text $setup] != "none" && [slack_text $hold] != "none" && $setup > $setup_floor && $hold > $hold_floor } {
    set choice [list $name $cluster $distance $setup $hold]
    break
  }
}
if { $choice == {} } {
  error "no load pin within $reach um of a free inverter pair has $setup_floor ns of setup and $hold_floor ns of hold slack"
}
lassign $choice load cluster distance setup hold
set load_iterm [find_iterm $load]
set net [$load_iterm getNet]
set driver {}
foreach iterm [$net getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver [pin_name $iterm]
  }
}
note "chosen: load pin $load on net [$net getName] (driver $driver, [llength [$net getITerms]] pins),\
  [format %.1f [microns $distance]] um from ${cluster}_inv0 and ${cluster}_inv1"
note [format "slack at %s before: setup %.3f ns, hold %.3f ns" $load $setup $hold]
watch_pin $load

# REWIRING
# driver -> inv0 -> inv1 -> load, on two new nets
set middle [new_net ${cluster}_eco0]
set output [new_net ${cluster}_eco1]
reconnect ${cluster}_inv0/A $net
reconnect ${cluster}_inv0/Y $middle
reconnect ${cluster}_inv1/A $middle
reconnect ${cluster}_inv1/Y $output
reconnect $load $output
