include = "signoff/apolda_sic_resets.limits.toml"
design = "eco/resets/design.json"
patience = 3

# release 1.4's RTL with the reset repairs, synthesized and laid out again with spare cells
[files]
synth = "build/resets/flow/1_synth.v"
def = "build/resets/flow/final.def"
gds = "build/resets/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apolda_sic_resets.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apolda_sic.shift.sdc"]

# Our behavioural views: a write replaces the word, where the kit's model ORs it in
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

# APB inputs that the register map has no use for
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[3]"]
reason = "word addresses only, pprot is ignored, no register has bits 11 to 15 or 20 to 22 or above 23, and no register uses byte lane 3"

# crossings between pclk and core_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_config_sync.u_core_reset_pclk.rst_n_sync", "u_config_sync.u_core_reset_pclk.stage1", "u_core_reset_sync.rst_n_sync", "u_core_reset_sync.stage1"]
reason = "the core reset is released through a reset synchronizer in each domain, so a pulse of any length is seen by both"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.rst_n_sync", "u_apb_reset_sync.stage1", "u_config_sync.u_apb_reset_core.rst_n_sync", "u_config_sync.u_apb_reset_core.stage1"]
reason = "the APB reset is released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.rst_n_sync", "u_config_sync.u_core_reset_pclk.rst_n_sync"]
reason = "each side's synchronized reset crosses as a level and holds the other side of the handshake in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.settings_req", "u_config_sync.settings_ack", "u_config_sync.status_req", "u_config_sync.status_ack"]
reason = "request and acknowledge toggles of the settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.settings_word"]
reason = "the settings image is held while its request toggle is in flight and taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_word"]
reason = "the status copy is held while its request toggle is in flight and taken when the synchronized toggle changes"

# The repairs are in the register file and the crossing alone, so the latency stays the grade's
# exactly 6 cycles, where the locked bar allows up to 8.
[[goal]]
figure = "bench_latency_cycles"
min = 6
max = 6

# hand-off views of this release, written by make resets-views from its layout
[[rebuilt]]
committed = "views/resets/apolda_sic.lef"
built = "build/resets/views/apolda_sic.lef"

[[rebuilt]]
committed = "views/resets/apolda_sic_func_ss.lib"
built = "build/resets/views/apolda_sic_func_ss.lib"

[[rebuilt]]
committed = "views/resets/apolda_sic_func_ff.lib"
built = "build/resets/views/apolda_sic_func_ff.lib"

[[rebuilt]]
committed = "views/resets/apolda_sic_shift_ss.lib"
built = "build/resets/views/apolda_sic_shift_ss.lib"

[[rebuilt]]
committed = "views/resets/apolda_sic_shift_ff.lib"
built = "build/resets/views/apolda_sic_shift_ff.lib"

# The locked table keeps the ports, pins, pin order, outline and M9 of release 1.4, whose slot
# this release takes
[frozen]
start = "build/metal/flow/final.def"

# register file in scan capture
[[extra_bench]]
top = "apolda_sic_scan_tb"
files = ["tests/scan_mode_tb.sv"]
