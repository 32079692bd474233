# Whimbrel-FCC sign-off configuration

include = "signoff/whimbrel_fcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode first, so it is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# kit memories, simulated by the bench's models with their fault hook
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/wfcc_tb_faults.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/wfcc_tb_faults.sv", "tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/wfcc_tb_faults.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after placement"

# the power virus
[power]
workload = "test=virus"
mode = "func"

# test ports, budgets from the specification: a quarter of the tester's 40 ns on each side
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en", "rst_n", "presetn", "trst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# functional ports keep their budgets in shift mode, where the tester drives them
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
