source flow/open.tcl
set stage $::env(IMAGE_STAGE)
read_db $build/$stage.odb
save_image -resolution $image_resolution -display_option [list "Misc/Module view" true] $build/$stage.png
