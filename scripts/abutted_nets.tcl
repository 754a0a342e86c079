# ---------------------------------------------------------------------------
# abutted_nets.tcl : every unwired signal net joins abutted tile pins
# ---------------------------------------------------------------------------

# Nets between abutted tiles have no wire, so extraction gives them no
# parasitics. Every other signal net with two or more pins must be wired.
set build $::env(BUILD_DIR)
read_db $build/final.odb
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

set unwired 0
set abutted 0
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr unwired

    # Two tile pins whose shapes touch
    set touching 0
    if {[llength $iterms] == 2 && [llength [$net getBTerms]] == 0} {
        lassign $iterms first second
        if {[[[$first getInst] getMaster] isBlock] && [[[$second getInst] getMaster] isBlock]} {
            set a [$first getBBox]
            set b [$second getBBox]
            set touching [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] &&
                                [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
        }
    }
    if {$touching} {
        incr abutted
    } else {
        lappend others [$net getName]
    }
}

puts [format "unwired signal nets %d, abutted tile pin pairs %d, others %d" $unwired $abutted [llength $others]]
foreach name [lrange $others 0 9] {
    puts "     unwired and not abutted: $name"
}
if {[llength $others] || $unwired == 0} {
    puts "FAIL abutted_nets"
    exit 1
}
puts "PASS abutted_nets"
