# Registers and pins whose function the per-phase bypass changes, as
# scripts/eco/logic_diff.py names them
bypass$_DFF_PN0_
bypass[0]$_DFF_PN0_
bypass[1]$_DFF_PN0_
bypass[2]$_DFF_PN0_
bypass[3]$_DFF_PN0_
phase_bypass[0]$_DFFE_PN0P_
phase_bypass[1]$_DFFE_PN0P_
phase_bypass[2]$_DFFE_PN0P_
phase_bypass[3]$_DFFE_PN0P_
read_data[4]$_DFF_PN0_
read_data[5]$_DFF_PN0_
read_data[6]$_DFF_PN0_
read_data[7]$_DFF_PN0_
u_phase0/bypass
u_phase1/bypass
u_phase2/bypass
u_phase3/bypass
