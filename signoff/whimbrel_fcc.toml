# Whimbrel-FCC sign-off configuration

include = "signoff/whimbrel_fcc.limits.toml"
design = "design.json"
patience = 4

# The flow's own layout
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Power at the virus load with release 1.3's clock gates, 15% below release 1.2's 140.81 mW
[[goal]]
figure = "power_mw"
max = 119.7

# The flow's cell Liberty at every corner: the kit's release (0.1.4), not the flow scripts' older copy.
# The memories come from the kit at the same corners, by [[macro]] name.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# Directed tests of the functional review's findings, beside the locked bench
[[extra_bench]]
top = "whimbrel_fcc_eco_tb"
files = ["tb/wfcc_tb_pkg.sv", "tb/whimbrel_fcc_eco_tb.sv"]
plusargs = ["+test=abort_stall", "+test=pilot_zero", "+test=bist_empty", "+test=drop_clear", "+test=timeout_unraised"]

# Clock gates: duty of every gate at the typical load, and each reset alone with the gates closed
[[extra_bench]]
top = "whimbrel_fcc_gating_tb"
files = ["tb/wfcc_tb_pkg.sv", "tb/whimbrel_fcc_gating_tb.sv"]
plusargs = ["+test=gating_track", "+test=gating_resets"]

# clock-gate wrapper
[[mutants.keep]]
module = "wfcc_clock_gate"
reason = "the wrapper stands for the kit's clock-gate cell, and the enables are mutated in the units that compute them"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after placement"

# APB inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-addressed and at most 24 bits wide, so byte address bits and the top data byte are ignored"

# the power virus
[power]
workload = "test=virus"
mode = "func"
# the chip's five TopMetal2 crossings, at 10 to 90% of the die width and mid-height, on the tap pairs
sources.VDD = [["TopMetal1", 370.26, 444.15], ["TopMetal1", 1132.79, 444.15], ["TopMetal1", 1895.32, 444.15], ["TopMetal1", 2657.85, 444.15], ["TopMetal1", 3420.38, 444.15]]
sources.VSS = [["TopMetal1", 392.26, 444.15], ["TopMetal1", 1154.79, 444.15], ["TopMetal1", 1917.32, 444.15], ["TopMetal1", 2679.85, 444.15], ["TopMetal1", 3442.38, 444.15]]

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

# clock-domain crossings, after the interface specification's handshakes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.stage1", "u_rst_clk.stage2"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_pclk.stage1", "u_rst_pclk.stage2"]
modes = ["func", "mbist"]
reason = "presetn asserts asynchronously and is released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_rst_tck.stage1", "u_rst_tck.stage2"]
modes = ["func", "mbist"]
reason = "trst_n asserts asynchronously and is released through the tck reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_clk.stage2", "u_rst_pclk.stage2"]
to = ["u_apb.u_clk_state.stage1", "u_apb.u_clk_state.stage2", "u_clk_ctrl.u_pclk_state.stage1", "u_clk_ctrl.u_pclk_state.stage2"]
modes = ["func", "mbist"]
reason = "each side of the register bank sees the other domain's reset through a reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bank_req", "u_apb.acc_req", "u_clk_ctrl.bank_ack", "u_clk_ctrl.acc_ack", "u_clk_ctrl.cfg_valid_copy"]
reason = "four-phase request and acknowledge of the register bank copy and of table accesses, and the copy's valid level"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start", "u_bist.bist_done"]
reason = "BIST start level from the TAP and its done level back"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_result"]
reason = "the BIST result is held from the rise of done until the next start, so each bit is synchronized alone and read only after done has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bank_data", "u_apb.bank_token"]
to = ["u_clk_ctrl.cfg_copy", "u_clk_ctrl.weights_valid_copy"]
reason = "the register bank is held while the bank request is high and is copied once its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.acc_write", "u_apb.acc_wdata", "u_apb.acc_index", "u_apb.acc_weight"]
to = ["u_clk_ctrl.wt_write", "u_clk_ctrl.wt_wdata", "u_clk_ctrl.wt_addr", "u_clk_ctrl.access_weight"]
reason = "a table access is held while its request is high and is taken once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_clk_ctrl.acc_rdata", "u_clk_ctrl.acc_error"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "read data and error are held while the acknowledge is high and are taken once the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_select"]
to = ["u_bist.selected"]
reason = "the memory selection is held while the BIST start level is high and is taken once the synchronized start rises"
