# Two of every five LVT logic cells become their SLVT twins, which lifts the SLVT share past
# its limit. The SLVT share check must fail.
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name] || [incr seen] % 5 > 1} continue
    set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr turned
    }
}
puts "spoiled: $turned cells turned to SLVT"
