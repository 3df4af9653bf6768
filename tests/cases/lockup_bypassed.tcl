# the first clk flop of the chain takes its scan input past the lockup latch
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0]
set bypass [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $bypass
    }
}
