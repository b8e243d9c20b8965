# =============================================================================
# pmc_top.toml : sign-off of the top level
# =============================================================================

include = ["signoff/pmc_top.limits.toml", "signoff/pmc_top.power.toml"]
design  = "designs/pmc_top.json"

# The timing audit of the whole block ran past its 60-minute time-out in R29
patience = 3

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

# Packet-memory outputs that the AXI use fixes
[[allow]]
what   = "constant_output"
names  = ["pm_arburst", "pm_awburst", "pm_arsize", "pm_awsize", "pm_awlen",
          "pm_arlen[1]", "pm_arlen[2]", "pm_arlen[3]", "pm_arlen[4]", "pm_arlen[5]", "pm_arlen[6]", "pm_arlen[7]"]
reason = "every burst is INCR of 32-byte beats; a write-back is always two beats and a read one or two, so only pm_arlen[0] moves (Interface Specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["pm_awaddr[0]", "pm_awaddr[1]", "pm_awaddr[2]", "pm_awaddr[3]", "pm_awaddr[4]", "pm_awaddr[5]", "pm_wstrb"]
reason = "a write-back always writes a whole 64-byte line, so its address is line-aligned and every byte strobe is set (Interface Specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["pm_awid[5]"]
reason = "pm_awid is {source, entry}, and only the banks, source 0, write back (Interface Specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["pm_bready", "pm_rready"]
reason = "the block takes every response beat when it arrives, since each outstanding read and write-back has its place reserved (Interface Specification, section 4.1)"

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

# APB bridge: four-phase request and acknowledge between apb_clk and clk
[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.abort_q", "u_apb_bridge.acknowledge_q"]
gated_by = ["u_apb_bridge.fabric_up_apb"]
reason   = "the clean and acknowledge levels of the handshake, each into a two-flop synchronizer; the clean level is also cleared by the caught fabric reset flag"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb_bridge.request_q"]
gated_by = ["u_apb_bridge.u_clean_sync.stage2"]
reason   = "the request level into a two-flop synchronizer, whose clear also waits for the clean level from the APB side"

[[crossing]]
scheme = "reset"
from   = ["u_apb_bridge.fabric_up_apb"]
reason = "the fabric reset flag that rst_n clears on the APB side; in apb_clk it reaches the state machine only through a two-flop synchronizer, and into clk it clears the clean level, so the clean synchronizer holds the fabric side in reset until the abort flag has been set and cleared"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.reg_address", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_write"]
reason = "held still from the request until the acknowledge returns; the fabric side reads them only when the request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_error_q", "u_apb_bridge.response_rdata_q"]
reason = "held still from the acknowledge until the request falls; the APB side loads them only when the acknowledge synchronizer shows the acknowledge"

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
