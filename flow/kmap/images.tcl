# ============================================================================
# images.tcl  Pictures of the top floorplan, placement and congestion
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set resolution 0.2

# Floorplan: partitions, blockages, pins and the supply grid
save_image -resolution $resolution \
    -display_option {Instances/StdCells/* false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Blockages true} \
    $::env(WORK_HOME)/kmap_floorplan.png

# Placement: cells without the supply grid
# Display options stay set from one image to the next.
save_image -resolution $resolution \
    -display_option {Instances/StdCells/* true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(WORK_HOME)/kmap_placement.png

# Congestion estimated from the placed nets
save_image -resolution $resolution \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(WORK_HOME)/kmap_congestion.png
