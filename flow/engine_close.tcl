# ---------------------------------------------------------------------------
# engine_close.tcl : closing ECO on the engine's routed ECO database
# ---------------------------------------------------------------------------

# The ECO stage balances the clock and repairs hold on the routed wires of
# the route stage, and then lays every wire anew, so that its figures do
# not hold on the wires it leaves: on R08e its own estimate ended at setup
# -61.4 ps and hold -14.7 ps, and the finished database at -108.9 ps and
# -53.5 ps. This stage reads the ECO's routed wires extracted, moves the
# port registers' clock leaves to the port registers' mean, repairs setup
# by sizing and hold with buffers, and routes again. Its changes are few
# beside the ECO's, so most nets take the same global route as before.
# Keeping the other wires and routing only the changed nets in a fresh
# session failed twice on R08e: after a global route of the changed nets
# (X08) and with guides of their own (X09), the first detailed pass read
# about 685,000 violations at a fifth of the die.

source flow/eco.tcl
source flow/clock_leaves.tcl
source flow/close_repairs.tcl
source flow/bus_guides.tcl
set dropped_nets {}
eco_load eco
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
eco_report routed

# The tiles' abstract with their M6 shapes in detail, so that the bus can
# cross the tile edges beside the spine on M6 to its repeaters
tile_m6_detail $tile_views/gemm_tile_route.lef

# ---------------------------------------------------------------------------
# Clock pin slew
# ---------------------------------------------------------------------------

# Sign-off holds register clock pins to 60 ps of slew at TT, and on R08e
# three of the loader's entry0 registers read 78.0 ps (S12). A leaf buffer
# whose registers see more than 65 ps at SS here is swapped for a BUFx16f
# of its own threshold voltage. The tile drops take their guides instead.
set upsized [slow_leaf_upsizes 65.0]
# A leaf whose slowest register pin reads over 72 ps at SS, about 60 ps
# at TT, is split as well: the loader's adp leaves span 65 um of the west
# column with 31 registers, and their pins read up to 75.2 ps at TT on
# R09e (S15). With the BUFx16f alone adp[0][0] still read 60.7 ps on R09c
# (S16), and with the split no adp pin was over the limit on R09f (S17).
# The registers farther from the driver along the leaf's longer side go
# to a copy of the driver at their centre, on the same input net.
set slow_leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= 72.0 || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        dict set slow_leaves [$driver getName] $driver
    }
}
set leaf_splits 0
dict for {name driver} $slow_leaves {
    set output [[$driver findITerm Y] getNet]
    set input  [[$driver findITerm A] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= \
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
    lassign [$driver getLocation] dx dy
    set driver_side [expr {$axis == 2 ? $dy : $dx}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    # The half farther from the driver moves
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    set moved [expr {abs($high_mean - $driver_side) > abs($low_mean - $driver_side) ? $high : $low}]
    set master [expr {[dict exists $upsized $name] ? [lindex [dict get $upsized $name] 1] : [$driver getMaster]}]
    set copy [odb::dbInst_create $block $master close_leaf_split_$leaf_splits]
    set net  [odb::dbNet_create $block close_leaf_split_${leaf_splits}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach sink $moved {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    set cx [expr {int([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / double([llength $moved]))}]
    set cy [expr {int([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / double([llength $moved]))}]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    lappend dropped_nets [$input getName] [$output getName]
    incr leaf_splits
}
puts "close: $leaf_splits clock leaves over 72 ps at SS split in two"
dict for {name pair} $upsized {
    lassign $pair driver strong
    $driver swapMaster $strong
}
puts "close: [dict size $upsized] clock leaf buffers with slow register pins swapped for BUFx16f"

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of
# their mean at every corner (41.7 ps); the leaves are moved to the mean
# by whole stages (flow/clock_leaves.tcl).
balance_port_leaves close 25.0

# ---------------------------------------------------------------------------
# Bus repeaters
# ---------------------------------------------------------------------------

# Each net that crosses the array gets a BUFx12f in the spine near the
# array's middle (flow/bus_guides.tcl), in a gcell row within 52.7 um of
# it on R10a, with half of each row's free M6 tracks beside the spine in
# use. Its drivers take the strongest inverter or buffer of their kind, as
# on R09f. On R10a the bus read up to 0.41 ns of slew at SS (1.47 ns on
# R09e) where a repeater stood far from the middle.
set repeated [bus_repeaters BUFx12f_ASAP7_75t_L 0.5 0.75]
set north_halves {}
foreach entry $repeated {
    lassign $entry north south
    lappend north_halves $north
    lappend dropped_nets [$north getName]
}
bus_drivers $north_halves

# The nets whose pins changed are dropped from the extracted file and read
# at placement's estimate.
set pin_map [open $build/close_pins.txt w]
foreach inst [$block getInsts] {
    if {![string match close_clock_split_* [$inst getName]]} {
        continue
    }
    set input [[[$inst findITerm A] getNet] getName]
    if {![string match close_clock_split_* $input]} {
        lappend dropped_nets $input
    }
}
foreach name [lsort -unique $dropped_nets] {
    puts $pin_map "drop $name"
}
close $pin_map
exec python3 flow/spef_pins.py $build/eco_eco.spef $build/close_pins.txt $build/close_split.spef
estimate_parasitics -placement
foreach timing_corner $corners {
    read_spef -corner $timing_corner $build/close_split.spef
}
eco_report balanced

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# Hold first, then setup by sizing alone, then hold again. On R08e's
# wires (X09) sizing first took hold from -53.6 to -71.3 ps on the
# accumulators' sums, and the hold repair after it then stopped at
# -48.6 ps with RSZ-0064.
unset_dont_use [get_lib_cells HB*]
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2}
eco_report hold
catch {repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -repair_tns 50 -max_passes 200}
eco_report setup
catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1}
eco_report hold

# Delay cells in front of the register pins that the hold repair leaves
# short (flow/eco.tcl).
set hold_cells 0
hold_leftovers 4 close_hold
set_dont_use [get_lib_cells HB*]
eco_report hold

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# As in the ECO stage, every net is routed again from a new global route.
# The two halves of each repeated bus net take guides of their own beside
# the tile drops' (flow/bus_guides.tcl): along the band to an M7 column,
# down the column to the repeater's gcell row and across on M6 to the
# repeater. Five of a gcell column's seven M7 tracks put every column
# within 2.4 um of its net's pins on R09f's global route; on R09's, half of
# them left 29.7 um. With the tiles' M6 in detail the seven detailed passes
# ended with no violation on R10a, where R09f, whose bus took M7 straight
# down, kept 9 at the west edge of u_tile_r0c0 and beside the spine.
rename straight_drop_guides drop_guides_only
proc straight_drop_guides {} {
    drop_guides_only
    repeated_guides $::repeated
}
eco_route close
