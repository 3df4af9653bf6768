# The test enable of one clock gate is cut from scan_en and tied low, so the flops behind it
# keep their functional clock enable during shift. The scan shift check must fail.
set spoiled [ord::get_db_block]
set tie [odb::dbInst_create $spoiled [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spoiled_test_enable_tie]
set low [odb::dbNet_create $spoiled spoiled_test_enable]
[$tie findITerm L] connect $low
foreach inst [$spoiled getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $low
        puts "spoiled: [$inst getName] has its test enable tied low"
        break
    }
}
