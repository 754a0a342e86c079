# ---------------------------------------------------------------------------
# abutted_nets.tcl : every signal net wired, abutted pins too
# ---------------------------------------------------------------------------

# Every signal net with two or more pins must have a wire. The finish stage
# gives each net between abutted tile pins a segment inside the two pins,
# so that extraction reads the join, and those nets are counted as well.
set build $::env(BUILD_DIR)
read_db $build/final.odb
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

set unwired {}
set abutted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
        continue
    }

    # Two tile pins whose shapes touch
    if {[llength $iterms] == 2 && [llength [$net getBTerms]] == 0} {
        lassign $iterms first second
        if {[[[$first getInst] getMaster] isBlock] && [[[$second getInst] getMaster] isBlock]} {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
                incr abutted
            }
        }
    }
}

puts [format "unwired signal nets %d, wired abutted tile pin pairs %d" [llength $unwired] $abutted]
foreach name [lrange $unwired 0 9] {
    puts "     unwired: $name"
}
if {[llength $unwired] || $abutted == 0} {
    puts "FAIL abutted_nets"
    exit 1
}
puts "PASS abutted_nets"
