include = "signoff/frome_tic.common.toml"
name = "frome_tic_phase_bypass"
design = "designs/frome_tic.phase_bypass.json"
patience = 4

[files]
synth = "build/eco/phase_bypass/synth.v"
odb = "build/metal_eco/frome_tic/final.odb"
gds = "build/metal_eco/frome_tic/final.gds"

# METAL-ONLY ECO
# The netlist item names every cell whose inputs changed, as the ECO stage
# prints them (build/metal_eco/frome_tic/reports/metal_eco.txt): the spares
# taken, the registers and buffer rewired, and the two partitions whose
# bypass pins moved to nets of their own. The stage also lists the two
# antenna diodes that moved with those pins, which the check does not count.
[frozen]
start = "build/frome_tic/final.odb"
keep = ["base_layers", "ports", "pins", "outline", "netlist"]
except = [
  'bypass$_DFF_PN0_',
  'place4912',
  'read_data\[4\]$_DFF_PN0_',
  'read_data\[5\]$_DFF_PN0_',
  'read_data\[6\]$_DFF_PN0_',
  'read_data\[7\]$_DFF_PN0_',
  'spare_01_buf',
  'spare_02_aoi',
  'spare_02_buf',
  'spare_02_flop0',
  'spare_02_flop1',
  'spare_02_inv',
  'spare_02_mux',
  'spare_02_nor',
  'spare_02_xnor',
  'spare_04_buf',
  'spare_04_flop0',
  'spare_04_inv',
  'spare_04_nor',
  'spare_10_aoi',
  'spare_10_buf',
  'spare_10_flop0',
  'spare_10_inv',
  'spare_10_mux',
  'spare_10_nand',
  'spare_10_nor',
  'spare_10_xnor',
  'spare_28_aoi',
  'spare_28_buf',
  'spare_28_flop0',
  'spare_28_flop1',
  'spare_28_inv',
  'spare_28_mux',
  'spare_28_nor',
  'spare_28_xnor',
  'spare_29_aoi',
  'spare_29_flop1',
  'spare_29_inv',
  'spare_29_mux',
  'spare_29_nor',
  'u_mbist.address\[6\]$_DFFE_PN0P_',
  'u_phase1',
  'u_phase2',
]
reason = "the per-phase bypass is built from spares on the release 2.2 top: four CONTROL bits, three new bypass registers, buffers on the CONTROL write and read-select nets and the read-back, with the pins of partitions 1 and 2 rewired; the antenna diodes that moved with the pins count as no change"
