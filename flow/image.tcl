source flow/open.tcl
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb

# cells coloured by unit, without fill and signal wires
gui::set_display_controls "Instances/Physical/Fill cells" visible false
gui::set_display_controls "Nets/Signal" visible false
save_image -resolution $image_resolution -display_option [list "Misc/Module view" true] $build/$stage.png
