read_db $::env(SLICE_BUILD)/6_final.odb
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(SLICE_BUILD)/6_final.png
