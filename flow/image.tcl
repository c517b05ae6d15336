# picture of a stage's database, the power grid and met5 hidden
# IMAGE_DB: the database, IMAGE_OUT: the picture, IMAGE_WIDTH: its width in pixels (1600)
read_db $::env(IMAGE_DB)

save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] \
  -display_option {Layers/met5 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
