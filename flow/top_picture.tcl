# Top layout picture

read_db $::env(OUT_DIR)/$::env(STAGE).odb

# Hide the supply straps so that partitions, regions, cells and pins show
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(OUT_DIR)/$::env(STAGE).png
puts "top_picture: wrote $::env(OUT_DIR)/$::env(STAGE).png"
