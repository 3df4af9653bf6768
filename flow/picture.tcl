source flow/settings.tcl
read_db $flow_dir/5_place.odb

# cells, macros, pins and the M9 straps, without the lower grid
set hidden {}
foreach layer {M1 M2 M5 M6 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$hidden doc/placed.png
