include = "signoff/ftic_phase.common.toml"
name = "ftic_phase_metal_eco"

[files]
synth = "build/ftic_phase/synth.v"
odb = "build/metal_eco/ftic_phase/final.odb"
gds = "build/metal_eco/ftic_phase/final.gds"

# METAL-ONLY ECO
# The netlist item names every cell whose inputs changed, and logic proves the
# function unchanged. Without a kept item in which the spares change, every
# name under except fails as one that matches no change. The names are those
# that the ECO stage prints (reports/metal_eco.txt), and follow its choice.
[frozen]
start = "build/ftic_phase/final.odb"
keep = ["base_layers", "ports", "pins", "outline", "netlist", "logic"]
except = ["spare_19_inv0", "spare_19_inv1", 'u_kernel_mac.low_partial\[76\]$_DFF_PN0_']
reason = "the rehearsal puts the two spare inverters of one cluster in series in front of one register input, so those three cells take new inputs"
