# west end of the spine, where the dispatch logic is densest
read_db $::env(TOP_BUILD)/$::env(TOP_CORNER_STAGE).odb
save_image -area {0 0 60 18} -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_BUILD)/$::env(TOP_CORNER_STAGE)_corner.png
