source flow/settings.tcl
read_db $flow_dir/8_final.odb

# routed layout, without the supply grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_DIR)/routed.png
