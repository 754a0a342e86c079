# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains in placement order
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Bands
# ---------------------------------------------------------------------------

# Flops are split into bands of equal count from the north edge down, one
# band a chain, so that chain n sits beside its scan_in[n] pin.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Inside a band the chain runs in columns of 4 um along the scan direction,
# up one column and down the next.
set column [expr {4 * $dbu}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set slot [expr {$x / $column}]
        if {$scan_direction eq "east_to_west"} {
            set slot [expr {1000000 - $slot}]
        }
        set height [expr {$slot % 2 ? -$y : $y}]
        lappend keyed [list $inst $slot $height]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # A synchronizer's first stage must never end a chain.
    set last [lindex $order end]
    foreach pattern $sync_first_stage {
        if {[string match $pattern [$last getName]] && [llength $order] > 1} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }
    }

    # Head of the chain
    set head [[$block findBTerm [format $scan_head $chain]] getNet]
    [[lindex $order 0] findITerm SI] connect $head

    # Flop to flop
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
        set previous $inst
    }

    # Tail of the chain, freed from its placeholder driver
    set tail [subst $scan_tail]
    set old [$tail getNet]
    $tail disconnect
    $tail connect [[$previous findITerm QN] getNet]
    while {$old ne "NULL" && [$old getITermCount] == 1 && [$old getBTermCount] == 0} {
        set driver [lindex [$old getITerms] 0]
        set inst [$driver getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            break
        }
        set input [expr {[string match BUF* [[$inst getMaster] getName]] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
    }

    puts [format "scan chain %2d: %5d flops" $chain [llength $order]]
}
