include = "signoff/ijroc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ijroc/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/ijroc/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ijroc/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/ijroc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ijroc.sdc"]
vars = { MODE = "shift" }

# Corners, with the pads' Liberty beside the cells'

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Pads

[[timing.macro_pin]]
name = ["u_pad_out_*/u_cell/pad", "u_pad_spi_miso/u_cell/pad", "u_pad_bist_*/u_cell/pad"]
reason = "the board load of 8 pF lies above the output pad's Liberty limit; its tables reach 10 pF"

# Power from the supply pads

[power]
mode = "func"
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
