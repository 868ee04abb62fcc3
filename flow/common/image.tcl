# ============================================================================
# image.tcl : picture of a stage from its DEF
# ============================================================================

source $::env(FLOW_DIR)/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 900 $::env(IMAGE_FILE)
