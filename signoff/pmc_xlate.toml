# =============================================================================
# pmc_xlate.toml : sign-off of the translator partition
# =============================================================================

include = "signoff/pmc_xlate.limits.toml"
design  = "designs/pmc_xlate.json"

[files]
synth = "build/pmc_xlate/synth/pmc_xlate.v"
def   = "build/pmc_xlate/final/pmc_xlate.def"
gds   = "build/pmc_xlate/final/pmc_xlate.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pmc_xlate.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pmc_xlate.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Memory of the other partition, simulated in the testbench
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Memory of the other partition, simulated in the testbench
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the floorplan and placement scripts"

# Inputs the translator does not read
[[allow]]
what   = "unread_input"
names  = ["ctl_enable", "req_write", "ctl_handle_base[0]", "ctl_handle_base[1]", "ctl_handle_base[2]",
          "ctl_link_base[0]", "ctl_link_base[1]"]
reason = "the RTL collects them in unused_inputs: table reads run on whatever ENABLE says, the base bits below the table alignment are dropped, and a translation does not depend on the access direction"

[[allow]]
what   = "unread_input"
names  = ["mem_r_data[56]", "mem_r_data[57]", "mem_r_data[58]", "mem_r_data[59]", "mem_r_data[60]", "mem_r_data[61]", "mem_r_data[62]",
          "mem_r_data[120]", "mem_r_data[121]", "mem_r_data[122]", "mem_r_data[123]", "mem_r_data[124]", "mem_r_data[125]", "mem_r_data[126]",
          "mem_r_data[184]", "mem_r_data[185]", "mem_r_data[186]", "mem_r_data[187]", "mem_r_data[188]", "mem_r_data[189]", "mem_r_data[190]",
          "mem_r_data[248]", "mem_r_data[249]", "mem_r_data[250]", "mem_r_data[251]", "mem_r_data[252]", "mem_r_data[253]", "mem_r_data[254]"]
reason = "bits 56 to 62 of each 64-bit word of a table read are unused in both the handle and the link entry formats (unused_entry_bits in the RTL)"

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
input_ns  = [0.0, 0.255]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "req_*"
input_ns  = [0.0, 0.265]
output_ns = [0.0, 0.51]

[[timing.port]]
name      = "res_*"
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.675]

[[timing.port]]
name      = "mem_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.26]

[[timing.port]]
name      = "ctl_*"
input_ns  = [0.0, 0.255]

[[timing.port]]
name      = "sts_*"
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.659]
