# =============================================================================
# picture.tcl : PNG of a placed level from its DEF
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(RESOLUTION) $::env(PNG)
