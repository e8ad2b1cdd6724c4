# ============================================================================
# images.tcl  Pictures of the top floorplan and placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set resolution 0.12

# Floorplan: partitions, regions, pins and the supply grid
save_image -resolution $resolution \
    -display_option {Instances/StdCells/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(WORK_HOME)/kmap_floorplan.png

# Placement: cells without the supply grid
# Display options stay set from one image to the next.
save_image -resolution $resolution \
    -display_option {Instances/StdCells/* true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(WORK_HOME)/kmap_placement.png
