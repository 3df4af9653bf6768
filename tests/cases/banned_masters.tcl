# One buffer and one scan flop are swapped for masters that the kit update withdraws: the hold
# buffer of the same flavour and the SLVT twin of the flop. The banned cell check must fail.
set block [ord::get_db_block]
foreach {pattern twin} {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $pattern} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            puts "spoiled: [$inst getName] is now a $twin"
            break
        }
    }
}
