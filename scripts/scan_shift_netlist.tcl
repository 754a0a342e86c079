# ---------------------------------------------------------------------------
# scan_shift_netlist.tcl : netlist of a database for the shift check
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)]} {
    puts "applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
