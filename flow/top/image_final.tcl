read_db $::env(TOP_BUILD)/6_final.odb
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(TOP_BUILD)/6_final.png
