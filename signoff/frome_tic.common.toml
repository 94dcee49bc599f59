include = "signoff/frome_tic.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frome_tic.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/frome_tic.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/frome_tic.mbist.sdc"]

# PARTITION
[[macro]]
name = "ftic_phase"
lef = "build/ftic_phase/ftic_phase.lef"
gds = "build/ftic_phase/final.gds"
lib = { slow = "build/ftic_phase/ftic_phase_slow.lib", typical = "build/ftic_phase/ftic_phase_typ.lib", fast = "build/ftic_phase/ftic_phase_fast.lib" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# CROSSINGS
# Registers go by their output nets, as the final netlist names them.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, and clears registers of that domain alone; the other domain sees an assertion only as a falling request or acknowledge level, through that level's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "in test mode the reset synchronizers are bypassed, so scan controls the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
reason = "an outside pin, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "request level of the four-phase register handshake, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
reason = "acknowledge level of the four-phase register handshake, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["hold_we", "hold_addr", "hold_wdata"]
reason = "no reset; loaded only when reg_clk takes a new request, two reg_clk cycles (80 ns) or more after the request level falls, and clk captures them only while its synchronized request is high, up to four clk cycles (30 ns) after the fall"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "no reset; once the acknowledge rises it is loaded again only by the access of a later request level, or after an rst_n by an access taken from cycle 32 after the release; reg_clk captures it after the synchronized acknowledge rises, at most three reg_clk cycles (120 ns) after the acknowledge"

# POWER
# The chip grid feeds each TopMetal2 strap at its west and east ends, 10 um
# inside the die (4430.4 x 1107.5 um), and nowhere else.
[power]
sources.VDD = [["TopMetal2", 10.0, 83.78], ["TopMetal2", 4420.4, 83.78], ["TopMetal2", 10.0, 163.78], ["TopMetal2", 4420.4, 163.78], ["TopMetal2", 10.0, 243.78], ["TopMetal2", 4420.4, 243.78], ["TopMetal2", 10.0, 323.78], ["TopMetal2", 4420.4, 323.78], ["TopMetal2", 10.0, 403.78], ["TopMetal2", 4420.4, 403.78], ["TopMetal2", 10.0, 483.78], ["TopMetal2", 4420.4, 483.78], ["TopMetal2", 10.0, 563.78], ["TopMetal2", 4420.4, 563.78], ["TopMetal2", 10.0, 643.78], ["TopMetal2", 4420.4, 643.78], ["TopMetal2", 10.0, 723.78], ["TopMetal2", 4420.4, 723.78], ["TopMetal2", 10.0, 803.78], ["TopMetal2", 4420.4, 803.78], ["TopMetal2", 10.0, 883.78], ["TopMetal2", 4420.4, 883.78], ["TopMetal2", 10.0, 963.78], ["TopMetal2", 4420.4, 963.78], ["TopMetal2", 10.0, 1043.78], ["TopMetal2", 4420.4, 1043.78]]
sources.VSS = [["TopMetal2", 10.0, 43.78], ["TopMetal2", 4420.4, 43.78], ["TopMetal2", 10.0, 123.78], ["TopMetal2", 4420.4, 123.78], ["TopMetal2", 10.0, 203.78], ["TopMetal2", 4420.4, 203.78], ["TopMetal2", 10.0, 283.78], ["TopMetal2", 4420.4, 283.78], ["TopMetal2", 10.0, 363.78], ["TopMetal2", 4420.4, 363.78], ["TopMetal2", 10.0, 443.78], ["TopMetal2", 4420.4, 443.78], ["TopMetal2", 10.0, 523.78], ["TopMetal2", 4420.4, 523.78], ["TopMetal2", 10.0, 603.78], ["TopMetal2", 4420.4, 603.78], ["TopMetal2", 10.0, 683.78], ["TopMetal2", 4420.4, 683.78], ["TopMetal2", 10.0, 763.78], ["TopMetal2", 4420.4, 763.78], ["TopMetal2", 10.0, 843.78], ["TopMetal2", 4420.4, 843.78], ["TopMetal2", 10.0, 923.78], ["TopMetal2", 4420.4, 923.78], ["TopMetal2", 10.0, 1003.78], ["TopMetal2", 4420.4, 1003.78], ["TopMetal2", 10.0, 1083.78], ["TopMetal2", 4420.4, 1083.78]]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"
