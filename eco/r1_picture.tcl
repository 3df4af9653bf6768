source flow/settings.tcl
read_db $flow_dir/8_final.odb

# routed layout without the supply grid, the patch's cells and nets highlighted
gui::clear_highlights -1
select -type Inst -name r1_patch_* -highlight 0
select -type Net -name r1_patch_net_* -highlight 0
gui::clear_selections
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
