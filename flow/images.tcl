foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set level [[ord::get_db_block] getName]
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Display controls work only inside save_image without the GUI.
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(OUT)/${level}_layout.png
save_image -width $width -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  $::env(OUT)/${level}_grid.png
save_image -width $width -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(OUT)/${level}_density.png
save_image -width $width -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(OUT)/${level}_congestion.png
