# ============================================================================
# image.tcl : picture of a top stage with its tiles
# ============================================================================

source $::env(FLOW_DIR)/arvika_ec/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $trunk_lef
read_lef $tile_lef
read_def $::env(IMAGE_DEF)

# Supplies hidden, so that the cells of the channels show
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
