# the eco's layout without the supply nets
set eco_dir $::env(ECO_FLOW)
read_db $eco_dir/6_final.odb
gui::show "" false
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $eco_dir/reports/final_layout.png
