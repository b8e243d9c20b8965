# =============================================================================
# pmc_bank.toml : sign-off of the bank partition
# =============================================================================

include = "signoff/pmc_bank.limits.toml"
design  = "designs/pmc_bank.json"

[files]
synth = "build/pmc_bank/synth/pmc_bank.v"
def   = "build/pmc_bank/final/pmc_bank.def"
gds   = "build/pmc_bank/final/pmc_bank.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pmc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmc_bank.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Memory of the other partition, simulated in the testbench
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the floorplan and placement scripts"

# Port budgets, set from flat timing (R37) as the port constraints give them
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.645]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "req_*"
input_ns  = [0.0, 0.645]
output_ns = [0.0, 0.68]

[[timing.port]]
name      = "rsp_*"
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.645]

[[timing.port]]
name      = "mem_*"
input_ns  = [0.0, 0.54]
output_ns = [0.0, 0.685]

[[timing.port]]
name      = "ctl_*"
input_ns  = [0.0, 0.465]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 0.655]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.659]
