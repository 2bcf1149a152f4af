include = "signoff/apolda_sic_hangover.limits.toml"
design = "eco/hangover/design.json"
patience = 3

# The patched copy of the RTL, its synthesis and the layout after the functional ECO
[files]
synth = "build/eco/hangover/flow/1_synth.v"
def = "build/eco/hangover/flow/final.def"
gds = "build/eco/hangover/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apolda_sic.func.sdc"]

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
names = ["paddr[0]", "paddr[1]", "pprot", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[3]"]
reason = "word addresses only, pprot is ignored, no register has bits 11 to 15 or above 19, and no register uses byte lane 3"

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

# hand-off views of release 1.1, written by make eco-views from the layout after the ECO
[[rebuilt]]
committed = "views/hangover/apolda_sic.lef"
built = "build/eco/hangover/views/apolda_sic.lef"

[[rebuilt]]
committed = "views/hangover/apolda_sic_func_ss.lib"
built = "build/eco/hangover/views/apolda_sic_func_ss.lib"

[[rebuilt]]
committed = "views/hangover/apolda_sic_func_ff.lib"
built = "build/eco/hangover/views/apolda_sic_func_ff.lib"

[[rebuilt]]
committed = "views/hangover/apolda_sic_shift_ss.lib"
built = "build/eco/hangover/views/apolda_sic_shift_ss.lib"

[[rebuilt]]
committed = "views/hangover/apolda_sic_shift_ff.lib"
built = "build/eco/hangover/views/apolda_sic_shift_ff.lib"

# The layout of release 1.0 as signed off, from which the functional ECO starts
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Each name below is a cell or flop that the patch removes or adds, as listed in the patch
# summary (build/eco/hangover/flow/patch.json). The check fails on a name that matches no
# change, and on a change that no name covers.
except = [
    # the hangover history, replaced by the age count (removed registers, gone from the clock tree too)
    "u_clip_detector.raw_history[0]$_SDFFE_PP0P_", "u_clip_detector.raw_history[1]$_SDFFE_PP0P_",
    "u_clip_detector.raw_history[2]$_SDFFE_PP0P_", "u_clip_detector.raw_history[3]$_SDFFE_PP0P_",
    # gates and buffers of release 1.0 that fed only the old logic of the clip flag, the burst end
    # and the removed registers, or the scan links into the removed registers (removed)
    "_064932_", "_064933_", "_083805_", "_083817_", "_083826_", "_083827_",
    "_083828_", "_083834_", "_083835_", "_083836_", "_083837_", "_083838_",
    "_084132_", "_084133_", "_084134_", "_084135_", "_090908_", "hold5098",
    "hold5099", "hold5100", "hold5143", "hold5144", "hold5145", "hold9377",
    "rebuffer1793",
    # registers of the new field and its age count (added sinks of the pclk and core_clk trees)
    "u_apb_registers.image_hangover[0]$_DFFE_PP_", "u_apb_registers.image_hangover[1]$_DFFE_PP_",
    "u_apb_registers.image_hangover[2]$_DFFE_PP_", "u_apb_registers.image_hangover[3]$_DFFE_PP_",
    "u_clip_detector.age[0]$_SDFFE_PP1P_", "u_clip_detector.age[1]$_SDFFE_PP1P_",
    "u_clip_detector.age[2]$_SDFFE_PP1P_", "u_clip_detector.age[3]$_SDFFE_PP1P_",
    "u_config_sync.cfg_hangover[0]$_SDFFE_PP0P_", "u_config_sync.cfg_hangover[1]$_SDFFE_PP0P_",
    "u_config_sync.cfg_hangover[2]$_SDFFE_PP1P_", "u_config_sync.cfg_hangover[3]$_SDFFE_PP0P_",
    "u_config_sync.settings_word[23]$_DFFE_PP_", "u_config_sync.settings_word[24]$_DFFE_PP_",
    "u_config_sync.settings_word[25]$_DFFE_PP_", "u_config_sync.settings_word[26]$_DFFE_PP_",
]
reason = "release 1.1 changes the clip hangover, so the patch removes the fixed history and the logic that only it used, and adds the registers of the new field"

# targets of the ECO, from the patch as synthesized: 167 gates in the input cones of the changed
# and added registers and 16 new flops (183 cells), and 68 gates of release 1.0 that feed only the
# changed and removed registers. The run record derives each bound.
[[goal]]
figure = "cells_added"
max = 275

[[goal]]
figure = "cells_removed"
max = 72

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 366

# register file in scan capture
[[extra_bench]]
top = "apolda_sic_scan_tb"
files = ["tests/scan_mode_tb.sv"]
