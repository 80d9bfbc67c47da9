# Release 2.3: the 1.25 GHz grade with the write-response count and the AXI valids in reset mended, laid out again
# with spare cells in its base layers, on release 1.2's outline and pins. The bench is tb/ with the patches in eco/
# applied to a copy (make bench-copy).
include = "signoff/eis_warp.limits.toml"
design = "design.json"

# Each tool's time-out five times the default, for runs on a machine that is also compiling.
# The RTL proof's second sweep, at 3,000 conflicts, took 6.4 to 7.4 minutes on this design
# against 2 by default, and when it is cut off every point that it would have proved (120
# of them) is left to random cycles.
# The proof that sets an equivalent mutant aside keeps a CPU limit of its own (20 s), which
# this does not change: the window_addr mutant of the main draw needs about that, so it is
# set aside in some runs and stays a survivor in others.
patience = 5

# Build folder of the layout to judge: -D build=FOLDER times another one, such as release 1.2's at this clock
[vars]
build = "build/eis_warp"

# Synthesized netlist, routed layout and its GDS
[files]
synth = "$build/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Only what the SoC's top level sees is held to release 1.2's final layout: the ports, their pin shapes and
# order, and the die and core outline. The start is the outline cut from that layout (flow/outline_reference.py).
[frozen]
start = "views/1.2/eis_warp_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade must drop into the SoC's top level in place of release 1.2 without rework"

# The grade's clock: core_clk at 1.25 GHz
[[goal]]
figure = "period_ns"
max = 0.8

# Standard-cell power at TT on the workload: release 1.2's 15.5 pJ a cycle and 10% more, at 800 ps
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 21.4

# Static drop on each rail: release 1.2 leaves the SoC half a point of the specification's 2.5%, and so does the grade
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Throughput of the workload with the queue: about one sample a cycle beyond the strip's start and end.
[[goal]]
figure = "bench_samples_per_cycle"
min = 0.98

# Simulation models of the macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Committed hand-off views, each against the one that make views has just written
[[rebuilt]]
committed = "views/2.3/eis_warp.lef"
built = "build/eis_warp/views/eis_warp.lef"

[[rebuilt]]
committed = "views/2.3/eis_warp_func_ss.lib"
built = "build/eis_warp/views/eis_warp_func_ss.lib"

[[rebuilt]]
committed = "views/2.3/eis_warp_func_tt.lib"
built = "build/eis_warp/views/eis_warp_func_tt.lib"

[[rebuilt]]
committed = "views/2.3/eis_warp_func_ff.lib"
built = "build/eis_warp/views/eis_warp_func_ff.lib"

[[rebuilt]]
committed = "views/2.3/eis_warp_shift_ss.lib"
built = "build/eis_warp/views/eis_warp_shift_ss.lib"

[[rebuilt]]
committed = "views/2.3/eis_warp_shift_ff.lib"
built = "build/eis_warp/views/eis_warp_shift_ff.lib"

# Modes: functional, and scan shift with scan_en and scan_mode held at 1
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Read data bits that P010 leaves unused
[[allow]]
what = "unread_input"
names = ["axi_rdata[0]", "axi_rdata[1]", "axi_rdata[2]", "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[16]", "axi_rdata[17]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[32]", "axi_rdata[33]", "axi_rdata[34]", "axi_rdata[35]", "axi_rdata[36]", "axi_rdata[37]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[64]", "axi_rdata[65]", "axi_rdata[66]", "axi_rdata[67]", "axi_rdata[68]", "axi_rdata[69]", "axi_rdata[80]", "axi_rdata[81]", "axi_rdata[82]", "axi_rdata[83]", "axi_rdata[84]", "axi_rdata[85]", "axi_rdata[96]", "axi_rdata[97]", "axi_rdata[98]", "axi_rdata[99]", "axi_rdata[100]", "axi_rdata[101]", "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]"]
reason = "P010 keeps each 10-bit sample in bits 15 to 6 of its 16-bit word, so bits 5 to 0 of every sample are never read"

# Crossings between the ring and the core
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously; each enters its domain only through the three stages of reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.commit_request", "u_cfg_regs.table_request"]
reason = "four-phase requests of the commit and the table write, each into a two-stage synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.commit_ack", "u_cfg_regs.table_ack", "u_frame_ctrl.core_flags", "u_frame_ctrl.core_running", "u_frame_ctrl.core_set_waiting"]
reason = "acknowledges of the two handshakes and single-bit status levels of the core, each into a two-stage synchronizer in the ring"

[[crossing]]
scheme = "reset"
from = ["u_cfg_regs.core_out_of_reset"]
reason = "the core's synchronized reset, registered in the core, into a two-stage synchronizer in the ring for the core-in-reset status"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.cfg_dst_c_base", "u_cfg_regs.cfg_dst_stride", "u_cfg_regs.cfg_dst_y_base", "u_cfg_regs.cfg_out_height", "u_cfg_regs.cfg_out_width", "u_cfg_regs.cfg_passes", "u_cfg_regs.cfg_src_c_base", "u_cfg_regs.cfg_src_height", "u_cfg_regs.cfg_src_stride", "u_cfg_regs.cfg_src_width", "u_cfg_regs.cfg_src_y_base", "u_cfg_regs.cfg_strip_step", "u_cfg_regs.cfg_table_buffer"]
to = ["u_frame_ctrl.waiting_set"]
reason = "frame registers are the commit's held data: written only while the crossing is idle, and copied into the waiting set under the clock gate that the synchronized commit request opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.stage_word", "u_cfg_regs.coef"]
to = ["u_matrix_table.pending_word", "u_matrix_table.pending_data"]
reason = "the staging word and its table index are the table write's held data, copied in the cycle that the synchronized table request is first seen"
