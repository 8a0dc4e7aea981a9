read_db $::env(TOP_BUILD)/2_floorplan.odb
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_BUILD)/2_floorplan.png
