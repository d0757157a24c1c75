source flow/open.tcl
read_db $build/place.odb
save_image -resolution $image_resolution -display_option [list "Misc/Module view" true] $build/place.png
