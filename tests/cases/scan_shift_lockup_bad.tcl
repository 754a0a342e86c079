# ---------------------------------------------------------------------------
# scan_shift_lockup_bad.tcl : one lockup latch fed from the wrong net
# ---------------------------------------------------------------------------

# The first lockup latch by name takes the D net of the flop that feeds it
# instead of that flop's QN, which opens the chain's step between the
# clocks. The check must then fail that chain.
set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        lappend latches [list [$inst getName] $inst]
    }
}
if {![llength $latches]} {
    error "no lockup latch in the database"
}
set latch [lindex [lsort -index 0 $latches] 0 1]
set input [$latch findITerm D]
set previous [[[$input getNet] getFirstOutput] getInst]
while {![string match SDFH* [[$previous getMaster] getName]]} {
    set previous [[[[$previous findITerm A] getNet] getFirstOutput] getInst]
}
set data_net [[$previous findITerm D] getNet]
$input disconnect
$input connect $data_net
puts "scan link [$previous getName] -> [$latch getName] opened, D now on [$data_net getName]"
