include = "signoff/ftic_phase.limits.toml"
design = "designs/ftic_phase.json"

# PARTITION BENCH
# Sequences at the partition's own ports that the top never issues. They count
# for the mutant check but not at a release.
[[extra_bench]]
top = "ftic_phase_tb"
files = ["tb/ftic_tb.sv"]
plusargs = ["+test=add_meet", "+test=load_reset"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ftic_phase.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ftic_phase.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ftic_phase.mbist.sdc"]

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top, so it has no reset bypass for test_mode to select; the pin is kept so that every level carries the same test controls"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["slot"]
reason = "slot is tied at the top to each copy's position and never switches"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

# PORT BUDGETS
# The partition's port budgets ("FROME-TIC partition port budgets"). Inputs
# that another register launches have a -min of -0.3 ns, the fast corner's
# share of the 0.8 ns skew limit less 0.1 ns (section "Hold").

[[timing.port]]
name = "adc_data*"
modes = ["func", "mbist"]
input_ns = [-0.35, 3.9]

[[timing.port]]
name = "adc_data*"
modes = ["scan_shift"]
input_ns = [-0.35, 20.5]

[[timing.port]]
name = "wrap_e_in*"
input_ns = [-0.3, 4.15]

[[timing.port]]
name = "wrap_w_out*"
output_ns = [0.35, 2.1]

[[timing.port]]
name = "smp_w_in*"
input_ns = [-0.3, 2.05]

[[timing.port]]
name = "out_w_in*"
input_ns = [-0.3, 2.05]

[[timing.port]]
name = "upd_e_in_*"
input_ns = [-0.3, 2.05]

[[timing.port]]
name = "rsp_w_in_*"
input_ns = [-0.3, 2.05]

[[timing.port]]
name = "smp_e_out*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "out_e_out*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "upd_w_out_*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "rsp_e_out_*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "kernel_swap"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "bypass"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "rst_n"
input_ns = [0.4, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.25]
output_ns = [0.0, 5.25]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 21.5]
output_ns = [0.0, 21.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20
