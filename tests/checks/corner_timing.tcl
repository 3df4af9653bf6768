source flow/settings.tcl
set corner $::env(CORNER)
set views [dict get {slow SS fast FF} $corner]

read_db $::env(CHECK_DB)
suppress_message STA 1212
foreach liberty [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${views}_*.lib $kit_dir/lib/fakeram*.lib]] {
    read_liberty $liberty
}
read_sdc flow/constraints/func.sdc
set block [ord::get_db_block]
