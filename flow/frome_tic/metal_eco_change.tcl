# PER-PHASE BYPASS
# CONTROL bits 7:4 and one bypass register for each partition pin, built from
# the top's spare clusters. Each new register is a spare flop behind a scan
# mux, and the seven join chain 4 right after the present bypass register.
# Every spare is the nearest free one of its kind to the logic it joins.
set reach 1000.0                   ;# um from the CONTROL register, for the count of spares
set phases {0 1 2 3}
# ECO_SCAN=0 leaves the seven registers out of the chains, with no scan mux.
set scan_registers [expr {![info exists ::env(ECO_SCAN)] || $::env(ECO_SCAN) != 0}]

# The database keeps a bus bit's brackets escaped in register names.
proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    error "no cell $name"
  }
  return $inst
}

proc net_at {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc place_text {inst} {
  lassign [centre $inst] x y
  return [format "(%.1f, %.1f)" [microns $x] [microns $y]]
}

# The cell that drives a net, through buffers only, back to the first cell
# that is not a buffer, or to a port.
proc source_of {net} {
  set start [$net getName]
  if { [dict exists $::sources $start] } {
    return [dict get $::sources $start]
  }
  while 1 {
    if { [llength [$net getBTerms]] > 0 } {
      set source "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      set source "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set source "[[$inst getMaster] getName] [$inst getName] [$net getName]"
      break
    }
    set net [net_at $inst A]
  }
  dict set ::sources $start $source
  return $source
}
set sources {}

# Leaf nets of one buffer tree, whose every sink is a given pin of a
# register, with room for another sink (seven or fewer now), nearest first.
proc tree_leaves {source sink_pin place} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set sinks [sink_count $net]
    if { [$net getSigType] ni {SIGNAL CLOCK} || $sinks == 0 || $sinks > 7 } {
      continue
    }
    set leaf 1
    set best {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] != $sink_pin || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
        set leaf 0
        break
      }
      set here [distance [centre [$iterm getInst]] $place]
      if { $best == {} || $here < $best } {
        set best $here
      }
    }
    if { $leaf && [source_of $net] == $source } {
      lappend found [list $best [$net getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 1}]
}

# A net of the same buffer tree as the given one with room for another sink
# (seven or fewer now), the given net itself first.
proc net_with_room {net} {
  if { [sink_count $net] <= 7 } {
    return $net
  }
  set source [source_of $net]
  foreach other [[ord::get_db_block] getNets] {
    if { [$other getSigType] == "SIGNAL" && [sink_count $other] <= 7 && [sink_count $other] > 0
         && [source_of $other] == $source } {
      return $other
    }
  }
  error "no net of the tree of [$net getName] has room for another sink"
}

proc nearest_leaf {source sink_pin place what} {
  set nets [tree_leaves $source $sink_pin $place]
  if { $nets == {} } {
    error "no leaf of $what ($source) has room for another sink"
  }
  return [[ord::get_db_block] findNet [lindex $nets 0]]
}

# EXISTING LOGIC BY FUNCTION
set control [inst_named {bypass_enable$_DFFE_PN0P_}]
set lms_control [inst_named {lms_enable$_DFFE_PN0P_}]
set bypass_register [inst_named {bypass$_DFF_PN0_}]
set decode_state [inst_named {u_regfile.state[2]$_DFF_PN0_}]
set command_write [inst_named {u_regfile.command_we$_DFF_PN0_}]
set bypass_enable [net_at $control Q]
set old_bypass [net_at $bypass_register Q]

# The CONTROL write holds bits 0 and 1 unless the hold net is low, on pin A2
# of the gate in front of each register.
set control_gate [[driver_of [net_at $control D]] getInst]
set lms_gate [[driver_of [net_at $lms_control D]] getInst]
set control_hold [net_at $control_gate A2]
if { [net_at $lms_gate A2] != $control_hold } {
  error "CONTROL bits 0 and 1 do not share a hold net"
}

# Write data bits 7:4 come from the command registers host_data[7:4].
foreach phase $phases {
  set write_data($phase) [net_at [inst_named "host_data\[[expr {4 + $phase}]\]\$_DFF_PN0_"] Q]
}

# The read of CONTROL: bit 0 of the read value is bypass_enable AND this
# address decode, on the pair B1 and B2 of one AOI221.
set control_decode {}
foreach iterm [$bypass_enable getITerms] {
  if { [[[$iterm getInst] getMaster] getName] == "sg13g2_a221oi_1" && [[$iterm getMTerm] getName] == "B1" } {
    lappend control_decode [net_at [$iterm getInst] B2]
  }
}
if { [llength $control_decode] != 1 } {
  error "no single read decode of CONTROL beside bypass_enable"
}
set control_decode [lindex $control_decode 0]

# Clock, reset and scan enable
set clock_source "port clk"
set reset_source [source_of [net_at $control RESET_B]]
if { ![string match "sg13g2_o21ai_1 * rst_sync_n" $reset_source] } {
  error "bypass_enable is not reset by the synchronized rst_n ($reset_source)"
}
set scan_source "port scan_en"
note "CONTROL write hold [$control_hold getName], read decode [$control_decode getName], reset from $reset_source"

# PLAN
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set hold_driver [[driver_of $control_hold] getInst]
set decode_driver [[driver_of $control_decode] getInst]
foreach phase $phases {
  set bit [expr {4 + $phase}]
  set read_register($phase) [inst_named "read_data\[$bit\]\$_DFF_PN0_"]
  set read_driver($phase) [[driver_of [net_at $read_register($phase) D]] getInst]
  set data_register($phase) [inst_named "host_data\[$bit\]\$_DFF_PN0_"]
}

# The plan is a list of steps, each a list of roles with a kind and a place.
# A place is a point, the centre of the existing cells that the role joins,
# or the name of a role chosen in an earlier step, so that a register sits
# beside the gate that drives its D pin and a buffer beside its driver. The
# hold and read-select nets gain a buffer each, since their drivers are
# single-strength gates and the new loads lie hundreds of um away.
set plan {}
lappend plan [list [list hold_buffer buf [centre $hold_driver]]]
lappend plan [list [list read_select_n nand [centre $decode_driver]]]
# The decode state's register already drives eight pins, its fanout limit.
lappend plan [list [list state_buffer buf [centre $decode_state]]]
lappend plan [list [list read_select nor read_select_n]]
lappend plan [list [list read_buffer buf read_select]]
# The read registers' D paths have 0.9 to 1.6 ns of setup slack, so each
# bit's OR and inverter go together on the way from the D pin's driver to
# the register, the bit with the least slack first.
set read_order {}
foreach phase $phases {
  lappend read_order [list $phase [get_property [sta::find_pin "[$read_register($phase) getName]/D"] slack_max]]
}
foreach entry [lsort -real -index 1 $read_order] {
  set phase [lindex $entry 0]
  lappend plan [list [list read_or$phase aoi [centroid [list $read_register($phase) $read_driver($phase)]]]]
  lappend plan [list [list read_out$phase inverter read_or$phase]]
}
lappend plan [lmap phase $phases {list hold_mux$phase mux [centroid [list $data_register($phase) $hold_driver]]}]
if { $scan_registers } {
  lappend plan [lmap phase $phases {list scan_mux$phase mux hold_mux$phase}]
  lappend plan [lmap phase $phases {list phase_bypass$phase flop scan_mux$phase}]
} else {
  lappend plan [lmap phase $phases {list phase_bypass$phase flop hold_mux$phase}]
}
# The scan mux of a bypass register is built with its OR, from two NOR2, an
# AOI21 and an inverter, since the east end has too few muxes.
set place [centroid [list $control $bypass_register]]
lappend plan [lmap phase $phases {list bypass_or$phase nor $place}]
if { $scan_registers } {
  lappend plan [lmap phase {0 1 2} {list bypass_pass$phase nor bypass_or$phase}]
  lappend plan [lmap phase {0 1 2} {list bypass_scan$phase aoi bypass_pass$phase}]
  lappend plan [lmap phase {0 1 2} {list bypass$phase flop bypass_scan$phase}]
} else {
  lappend plan [lmap phase {0 1 2} {list bypass$phase flop bypass_or$phase}]
}
lappend plan [lmap phase {0 1 2} {list bypass_out$phase inverter bypass$phase}]
lappend plan [list [list bypass_out3 inverter [centre $bypass_register]]]
lappend plan [lmap phase {1 2} {list bypass_drive$phase buf bypass$phase}]

# An XNOR2 whose B input stays tied low serves as an inverter.
set kind_masters {
  flop {sg13g2_dfrbpq_1} mux {sg13g2_mux2_1} nor {sg13g2_nor2_1} nand {sg13g2_nand2_1}
  aoi {sg13g2_a21oi_1} inverter {sg13g2_inv_1 sg13g2_xnor2_1} buf {sg13g2_buf_4}
}
set control_place [centre $control]

# COUNT
set free {}
foreach inst [spare_insts] {
  if { [spare_free $inst] } {
    lappend free $inst
  }
}
note "spares needed by kind against those free within $reach um of the CONTROL register:"
set short {}
foreach {kind masters} $kind_masters {
  set needed [llength [lsearch -all -index 1 [concat {*}$plan] $kind]]
  set near 0
  foreach inst $free {
    if { [[$inst getMaster] getName] in $masters && [distance [centre $inst] $control_place] <= [dbu $reach] } {
      incr near
    }
  }
  note [format "  %-9s %-32s needed %2d, within reach %2d" $kind [join $masters " or "] $needed $near]
  if { $needed > $near } {
    lappend short $kind
  }
}
if { $short != {} } {
  error "too few spares within $reach um: [join $short {, }]"
}

# CHOICE
# Step by step, the closest pair of a role and a free spare of its kind is
# taken until every role of the step has its spare.
set taken {}
foreach step $plan {
  set roles $step
  while { $roles != {} } {
    set best {}
    foreach entry $roles {
      lassign $entry role kind place
      if { [llength $place] == 1 } {
        set place $anchor($place)
      }
      foreach inst $free {
        if { [dict exists $taken [$inst getName]] || [[$inst getMaster] getName] ni [dict get $kind_masters $kind] } {
          continue
        }
        set here [distance [centre $inst] $place]
        # An XNOR2 is a slower inverter than the cluster's own.
        set cost [expr {$here + ([[$inst getMaster] getName] == "sg13g2_xnor2_1" ? [dbu 40] : 0)}]
        if { $best == {} || $cost < [lindex $best 3] } {
          set best [list $here $entry $inst $cost]
        }
      }
    }
    if { $best == {} } {
      error "no free spare for [lindex $roles 0 0]"
    }
    lassign $best here entry inst
    set role [lindex $entry 0]
    dict set taken [$inst getName] $role
    set cell($role) $inst
    set anchor($role) [centre $inst]
    set distance_to($role) $here
    set roles [lsearch -all -inline -not -exact $roles $entry]
  }
}
note "spares chosen, with the distance from the cells that each joins:"
foreach entry [concat {*}$plan] {
  set role [lindex $entry 0]
  set inst $cell($role)
  note [format "  %-15s %-16s %-16s %-18s %7.1f um" $role [$inst getName] [[$inst getMaster] getName] \
    [place_text $inst] [microns $distance_to($role)]]
}

proc pin {role name} {
  return "[$::cell($role) getName]/$name"
}

proc output_pin {role} {
  set master [[$::cell($role) getMaster] getName]
  return [pin $role [expr {[string match *buf* $master] || [string match *mux* $master] ? "X" : "Y"}]]
}

proc input_pin {role} {
  return [pin $role A]
}

# WATCHED ENDPOINTS
foreach bit {4 5 6 7} {
  watch_pin "read_data\[$bit\]\$_DFF_PN0_/D"
}
watch_pin {bypass$_DFF_PN0_/D}
foreach phase $phases {
  watch_pin u_phase$phase/bypass
}

# REGISTERS
# Clock from the nearest ungated clk leaf with room, reset from the nearest
# net of the synchronized rst_n tree with room.
foreach role {phase_bypass0 phase_bypass1 phase_bypass2 phase_bypass3 bypass0 bypass1 bypass2} {
  set flop $cell($role)
  set leaf [nearest_leaf $clock_source CLK $anchor($role) "an ungated clk leaf"]
  if { [sink_count $leaf] > 7 } {
    error "clock leaf [$leaf getName] already has [sink_count $leaf] sinks"
  }
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"
         && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] } {
      error "clock leaf [$leaf getName] feeds a clock gate"
    }
  }
  set reset [nearest_leaf $reset_source RESET_B $anchor($role) "the synchronized rst_n"]
  reconnect [pin $role CLK] $leaf
  reconnect [pin $role RESET_B] $reset
  set q($role) [new_net eco_${role}_q]
  reconnect [pin $role Q] $q($role)
  note "  $role: [$flop getName], clock [$leaf getName] ([sink_count $leaf] sinks now), reset [$reset getName]"
}

# The registers' names in the patched synthesis, for the netlist comparison
set channel [open $::env(LEVEL_DIR)/reports/metal_eco_registers.txt w]
foreach phase $phases {
  puts $channel "[$cell(phase_bypass$phase) getName] phase_bypass\[$phase\]\$_DFFE_PN0P_"
}
foreach phase {0 1 2} {
  puts $channel "[$cell(bypass$phase) getName] bypass\[$phase\]\$_DFF_PN0_"
}
puts $channel "[$bypass_register getName] bypass\[3\]\$_DFF_PN0_"
close $channel

# PHASE BYPASS BITS
set hold_copy [new_net eco_hold]
reconnect [input_pin hold_buffer] [net_with_room $control_hold]
reconnect [output_pin hold_buffer] $hold_copy
foreach phase $phases {
  set role phase_bypass$phase
  set held [new_net eco_hold$phase]
  reconnect [pin hold_mux$phase S] $hold_copy
  reconnect [pin hold_mux$phase A0] [net_with_room $write_data($phase)]
  reconnect [pin hold_mux$phase A1] $q($role)
  reconnect [output_pin hold_mux$phase] $held
  if { $scan_registers } {
    set next [new_net eco_next_${role}]
    reconnect [pin scan_mux$phase S] [nearest_leaf $scan_source SCE $anchor(scan_mux$phase) "scan_en"]
    reconnect [pin scan_mux$phase A0] $held
    reconnect [output_pin scan_mux$phase] $next
    reconnect [pin $role D] $next
  } else {
    reconnect [pin $role D] $held
  }
}

# BYPASS REGISTERS
# D = scan_en ? scan input : bypass_enable | phase_bypass[p], as NOT of
# AOI21(scan_en, scan input, NOR2(scan_en, NOR2(bypass_enable, phase_bypass[p]))).
foreach phase {0 1 2} {
  set role bypass$phase
  set none [new_net eco_none$phase]
  reconnect [pin bypass_or$phase A] $bypass_enable
  reconnect [pin bypass_or$phase B] $q(phase_bypass$phase)
  reconnect [output_pin bypass_or$phase] $none
  set next [new_net eco_next_$role]
  if { $scan_registers } {
    set enable [nearest_leaf $scan_source SCE $anchor(bypass_pass$phase) "scan_en"]
    set pass [new_net eco_pass$phase]
    reconnect [pin bypass_pass$phase A] $enable
    reconnect [pin bypass_pass$phase B] $none
    reconnect [output_pin bypass_pass$phase] $pass
    set inverted [new_net eco_next_n_$role]
    reconnect [pin bypass_scan$phase A1] [nearest_leaf $scan_source SCE $anchor(bypass_scan$phase) "scan_en"]
    reconnect [pin bypass_scan$phase B1] $pass
    reconnect [output_pin bypass_scan$phase] $inverted
    reconnect [input_pin bypass_out$phase] $inverted
  } else {
    reconnect [input_pin bypass_out$phase] $none
  }
  reconnect [output_pin bypass_out$phase] $next
  reconnect [pin $role D] $next
}

# The present bypass register serves phase 3.
set none [new_net eco_none3]
reconnect [pin bypass_or3 A] $bypass_enable
reconnect [pin bypass_or3 B] $q(phase_bypass3)
reconnect [output_pin bypass_or3] $none
set next [new_net eco_next_bypass3]
reconnect [input_pin bypass_out3] $none
reconnect [output_pin bypass_out3] $next
reconnect {bypass$_DFF_PN0_/D} $next

# PARTITION PINS
# Phase 0 keeps the present buffer and its net, fed now by its own register.
# Phases 1 and 2 get a spare buffer each. The antenna diode beside each pin
# moves with it.
set old_branch [net_at [inst_named u_phase0] bypass]
set branch_buffer [[driver_of $old_branch] getInst]
if { [net_at $branch_buffer A] != $old_bypass } {
  error "partition 0's bypass pin is not one buffer away from the bypass register"
}
proc diode_beside {net partition} {
  set pin [[inst_named $partition] findITerm bypass]
  lassign [$pin getAvgXY] ok x y
  set best {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp" } {
      continue
    }
    set here [distance [centre [$iterm getInst]] [list $x $y]]
    if { $best == {} || $here < [lindex $best 0] } {
      set best [list $here [$iterm getInst]]
    }
  }
  if { $best == {} || [lindex $best 0] > [dbu 20] } {
    error "no antenna diode within 20 um of $partition/bypass"
  }
  return [lindex $best 1]
}
reconnect "[$branch_buffer getName]/A" $q(bypass0)
foreach phase {1 2} {
  set diode [diode_beside $old_branch u_phase$phase]
  set drive [new_net eco_bypass${phase}_pin]
  reconnect [input_pin bypass_drive$phase] $q(bypass$phase)
  reconnect [output_pin bypass_drive$phase] $drive
  reconnect u_phase$phase/bypass $drive
  reconnect "[$diode getName]/A" $drive
  note "  phase $phase pin: [$cell(bypass_drive$phase) getName] drives u_phase$phase/bypass and [$diode getName]"
}

# READ-BACK
# read_data[4+p] loads its value OR (a read of CONTROL AND phase_bypass[p]).
# The read of CONTROL is the address decode in the decode state, not a write.
set select_n [new_net eco_read_select_n]
reconnect [pin read_select_n A] [net_with_room $control_decode]
# The state register's sink with the most setup slack moves behind a spare
# buffer, which also feeds the read of CONTROL.
set state_net [net_at $decode_state Q]
set moved {}
foreach iterm [$state_net getITerms] {
  if { [$iterm isInputSignal] } {
    set slack [get_property [sta::find_pin [pin_name $iterm]] slack_max]
    if { $moved == {} || $slack > [lindex $moved 1] } {
      set moved [list [pin_name $iterm] $slack]
    }
  }
}
set state_copy [new_net eco_state]
reconnect [input_pin state_buffer] $state_net
reconnect [output_pin state_buffer] $state_copy
reconnect [lindex $moved 0] $state_copy
note [format "  [lindex $moved 0] (%.3f ns of setup slack) moves behind [$cell(state_buffer) getName]" [lindex $moved 1]]
reconnect [pin read_select_n B] $state_copy
reconnect [output_pin read_select_n] $select_n
set select_out [new_net eco_read_select]
reconnect [pin read_select A] $select_n
reconnect [pin read_select B] [net_with_room [net_at $command_write Q]]
reconnect [output_pin read_select] $select_out
set select [new_net eco_read_select_copy]
reconnect [input_pin read_buffer] $select_out
reconnect [output_pin read_buffer] $select
foreach phase $phases {
  set bit [expr {4 + $phase}]
  set register [inst_named "read_data\[$bit\]\$_DFF_PN0_"]
  set value [net_at $register D]
  set inverted [new_net eco_read_n$bit]
  reconnect [pin read_or$phase A1] $select
  reconnect [pin read_or$phase A2] $q(phase_bypass$phase)
  reconnect [pin read_or$phase B1] $value
  reconnect [output_pin read_or$phase] $inverted
  set next [new_net eco_read$bit]
  reconnect [input_pin read_out$phase] $inverted
  reconnect [output_pin read_out$phase] $next
  reconnect "[$register getName]/D" $next
}

# SCAN CHAIN 4
# bypass -> phase_bypass0..3 -> bypass0..2 -> the bypass register's old successor
if { !$scan_registers } {
  note "chain 4 unchanged: the seven new registers are outside the scan chains"
  return
}
set successor {}
foreach iterm [$old_bypass getITerms] {
  if { [[$iterm getMTerm] getName] == "SCD" } {
    lappend successor [$iterm getInst]
  }
}
if { [llength $successor] != 1 } {
  error "the bypass register has [llength $successor] scan successors"
}
set successor [lindex $successor 0]
set previous $old_bypass
foreach role {phase_bypass0 phase_bypass1 phase_bypass2 phase_bypass3} phase {0 1 2 3} {
  reconnect [pin scan_mux$phase A1] $previous
  set previous $q($role)
}
foreach phase {0 1 2} {
  reconnect [pin bypass_scan$phase A2] $previous
  set previous $q(bypass$phase)
}
reconnect "[$successor getName]/SCD" $previous
note "chain 4: [$bypass_register getName] -> seven new registers -> [$successor getName]"

# The flow records each chain's length on the block, and the scan shift
# check holds the chain to it.
set chain_length [odb::dbIntProperty_find $block scan_chain_4_length]
$chain_length setValue [expr {[$chain_length getValue] + 7}]
note "chain 4 length [$chain_length getValue]"
