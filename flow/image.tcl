read_db $::env(FLOW_DIR)/3_place.odb

save_image -width 1600 \
  -display_option {Layers/met5 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  doc/images/placed.png
