// =============================================================================
// files.f : sources of the top-level testbench, design first
// =============================================================================

rtl/pmc_pkg.sv
rtl/pmc_sync.sv
rtl/pmc_reset_sync.sv
rtl/pmc_clock_gate.sv
rtl/pmc_sram_64x28.sv
rtl/pmc_sram_256x64.sv
rtl/pmc_sram_256x128.sv
rtl/pmc_bank_register.sv
rtl/pmc_bank.sv
rtl/pmc_xlate_queue.sv
rtl/pmc_xlate_reads.sv
rtl/pmc_xlate_cursors.sv
rtl/pmc_xlate.sv
rtl/pmc_top_fifo.sv
rtl/pmc_top_port.sv
rtl/pmc_top_arbiter.sv
rtl/pmc_top_issue.sv
rtl/pmc_top_write_crossbar.sv
rtl/pmc_top_read_crossbar.sv
rtl/pmc_top_miss_arbiter.sv
rtl/pmc_top_apb_bridge.sv
rtl/pmc_top_registers.sv
rtl/pmc_top.sv
rtl/macros/fakeram7_64x28.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram_256x128.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/pmc_ref.sv
tb/pmc_tb_axi.sv
tb/pmc_tb_apb.sv
tb/pmc_tb_cluster.sv
tb/pmc_tb.sv
