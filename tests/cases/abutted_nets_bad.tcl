# ---------------------------------------------------------------------------
# abutted_nets_bad.tcl : one routed net loses its wire
# ---------------------------------------------------------------------------

# A wired net between standard cells is stripped of its wire, so the check
# must find an unwired net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        puts "bad case: wire of [$net getName] removed"
        break
    }
}
