# =============================================================================
# partition.drivers.sdc : partition port drivers and loads
# =============================================================================

# Kept out of the abstract's constraints, because a driving cell on clk is
# counted into every arc of the written timing model.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
