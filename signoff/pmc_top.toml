# =============================================================================
# pmc_top.toml : sign-off of the top level
# =============================================================================

include = ["signoff/pmc_top.limits.toml", "signoff/pmc_top.power.toml"]
design  = "designs/pmc_top.json"

[files]
synth = "build/pmc_top/synth/pmc_top.v"
def   = "build/pmc_top/final/pmc_top.def"
gds   = "build/pmc_top/final/pmc_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmc_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "pmc_bank"
lef  = "build/pmc_bank/abstract/pmc_bank.lef"
gds  = "build/pmc_bank/final/pmc_bank.gds"
lib  = { slow = "build/pmc_bank/abstract/pmc_bank_ss.lib", typical = "build/pmc_bank/abstract/pmc_bank_tt.lib", fast = "build/pmc_bank/abstract/pmc_bank_ff.lib" }

[[macro]]
name = "pmc_xlate"
lef  = "build/pmc_xlate/abstract/pmc_xlate.lef"
gds  = "build/pmc_xlate/final/pmc_xlate.gds"
lib  = { slow = "build/pmc_xlate/abstract/pmc_xlate_ss.lib", typical = "build/pmc_xlate/abstract/pmc_xlate_tt.lib", fast = "build/pmc_xlate/abstract/pmc_xlate_ff.lib" }

# Memories inside the partitions
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the floorplan and placement scripts"

# APB clock domain
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
reason = "asynchronous resets, released through their own synchronizers"

# Port budgets beyond the specification's: resets, scan and shift mode
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "apb_rst_n"
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "cl*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "pm_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
