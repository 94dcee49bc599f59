read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Follows a chain from its scan input, through buffers, to each flop's scan
# data pin and on from the flop's output. A register added by a metal-only
# ECO is a plain flop behind a scan mux made of spares: a MUX2 whose select
# is scan_en, or an AOI21 whose A1 is scan_en and an inverter after it.
proc scan_enable {net} {
  while { [llength [$net getBTerms]] == 0 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] == "scan_en"}]
}

proc mux_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "D" && [string match sg13g2_*df* $master] } {
      lappend flops $inst
    } elseif { [string match sg13g2_inv_* $master] || [string match sg13g2_xnor2_* $master] } {
      lappend flops {*}[mux_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

proc scan_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SCD" } {
      lappend flops $inst
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend flops {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif { [string match sg13g2_mux2_* $master] && $pin == "A1" && [scan_enable [[$inst findITerm S] getNet]] } {
      lappend flops {*}[mux_loads [[$inst findITerm X] getNet]]
    } elseif { [string match sg13g2_a21oi_* $master] && $pin == "A2" && [scan_enable [[$inst findITerm A1] getNet]] } {
      lappend flops {*}[mux_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] == 0 } {
      return $flops
    }
    if { [llength $loads] > 1 } {
      error "chain $chain forks after [llength $flops] flops"
    }
    lappend flops [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm Q] getNet]
  }
}

# SCAN CHAINS
# The flow records each chain's length on the block when it stitches. Each
# recorded chain is traced as well.
set channel [open $::env(SCAN_LENGTHS) w]
for {set chain 0} {$chain < 6} {incr chain} {
  set property [odb::dbIntProperty_find $block scan_chain_${chain}_length]
  if { $property != "NULL" } {
    puts $channel "$chain [$property getValue] [llength [trace_chain $chain]]"
  }
}
close $channel

# BROKEN CHAIN
# SCAN_CUT names a chain and a position in it, and that flop's scan data
# input is left open. Only the failure case uses it.
if { [info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) != "" } {
  lassign $::env(SCAN_CUT) chain position
  set flops [trace_chain $chain]
  if { $position >= [llength $flops] } {
    error "chain $chain has [llength $flops] flops, no position $position"
  }
  set inst [lindex $flops $position]
  [$inst findITerm SCD] disconnect
  puts "scan data input of [$inst getName] (chain $chain, position $position) left open"
}

# NETLIST
# Fill, tap and decap cells have no signal pins and stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
