# The enable of the lookup path's clock gate is tied high, so that the lookup pipeline and its
# arrays are clocked while the unit is idle. The idle power check must fail.
set spoiled [ord::get_db_block]
set tie [odb::dbInst_create $spoiled [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spoiled_lookup_enable_tie]
set high [odb::dbNet_create $spoiled spoiled_lookup_enable]
[$tie findITerm H] connect $high
foreach inst [$spoiled getInsts] {
    if {[string match *lookup_gate.icg [$inst getName]]} {
        set enable [$inst findITerm ENA]
        $enable disconnect
        $enable connect $high
        puts "spoiled: [$inst getName] has its enable tied high"
    }
}
