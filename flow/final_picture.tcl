# picture of the final layout for the run records, without the supply nets so that the routing shows
read_db build/flow/6_final.odb
gui::show "" false
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/flow/reports/final_layout.png
