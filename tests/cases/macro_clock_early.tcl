# One macro's clock pin is moved onto the clock port's own net, ahead of the whole tree.
# The skew check must fail at both corners.
set spoiled [ord::get_db_block]
set root [[$spoiled findBTerm clk] getNet]
foreach inst [$spoiled getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect $root
        puts "spoiled: [$inst getName] is clocked from the clk port"
        break
    }
}
