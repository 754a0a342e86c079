# ---------------------------------------------------------------------------
# scan_shift_bad.tcl : one scan flop fed from the wrong net
# ---------------------------------------------------------------------------

# The first scan flop by name whose SI hangs straight on another flop's QN
# takes that flop's D net instead, which opens one link of its chain.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}

foreach flop [lsort -index 0 $flops] {
    set inst [lindex $flop 1]
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} {
        continue
    }
    set previous ""
    foreach iterm [$scan_net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"
                && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set previous [$iterm getInst]
        }
    }
    if {$previous eq ""} {
        continue
    }
    set data_net [[$previous findITerm D] getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $data_net
    puts "scan link [$previous getName] -> [$inst getName] opened, SI now on [$data_net getName]"
    break
}
