# ---------------------------------------------------------------------------
# engine_fix.tcl : repairs on the closing ECO's routed wires, routed in place
# ---------------------------------------------------------------------------

# The closing ECO lays every wire anew, and its repairs ran on the ECO
# stage's wires: on R10a its route laid some nets longer than before, and
# sign-off read slew over the limit on nets away from the bus (the shared
# net of col_wt_hops at 0.56 ns, placement buffers, the tile clock's
# south hub), a register clock pin over its slew limit, and setup short
# at the feeder SRAMs' write data, whose clock pins lead the registers
# (S19). This stage reads the closing ECO's routed database with its
# extracted wires, repairs slew and capacitance, the slow clock leaf and
# the SRAMs' write clocks, gives the tile clock's trunk in the spine
# straight guides, and routes again: the global router starts from the
# saved guides (global_route -start_incremental, 16 s on R10a's
# database) and routes only the nets that changed, and the detailed
# router lays every wire on those guides, so that the other nets keep
# their global route. The stock setup and hold repairs and a new balance
# of every port register's leaf were tried here and are not run (R11c,
# runs/engine-fix.rst); the repairs that run change a master or a pin's
# net where they are timed at once on the extracted wires
# (flow/fix_repairs.tcl), and delay cells stand only in front of
# register pins.

source flow/eco.tcl
source flow/clock_leaves.tcl
source flow/close_repairs.tcl
source flow/bus_guides.tcl
source flow/fix_repairs.tcl
source flow/reroute.tcl
eco_load close
set db    [ord::get_db]
set block [ord::get_db_block]
eco_report routed

# Each net's pins and each cell's place before the repairs, to find the
# nets whose wires no longer fit them; the global router takes the saved
# guides as the route of every net, as the route stages left it, and from
# here on follows the nets that change, which are read at placement's
# estimate, the rest from the file (flow/reroute.tcl).
reroute_start $build/close_eco.spef

# ---------------------------------------------------------------------------
# Slew, capacitance and clock pins
# ---------------------------------------------------------------------------

# The bus nets stay dont_touch; their slew is the repeaters' (closing ECO).
# A net whose loads miss setup and read under 400 ps of slew is left as
# well: on R11d the buffer that the repair put on tok_slot[1]'s input,
# placed on placement's estimate, took that port path from -67.7 to
# -129.8 ps at SS and left 348 ps of slew at the register. The feeder's
# write data net behind place15077 (544 ps, on R10a's worst path) is
# still repaired.
set held {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 288.0 || $slew >= 400.0} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0.0} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
        puts [format "fix: %s left to its route (%.1f ps of slew, %.1f ps of setup)" [$net getName] $slew $slack]
    }
}
catch {repair_design -slew_margin 10 -cap_margin 10}
foreach net $held {
    $net setDoNotTouch 0
}
eco_report design

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# The closing ECO's sequence (hold, setup by sizing, hold, delay cells),
# run here on R10a's database (R11c), took hold at FF from -32.3 to
# -9.6 ps but setup at SS from -103.8 to -120.1 ps and hold at SS from
# -7.1 to -28.6 ps once routed: a delay cell that the stock hold repair
# put on a wl_tdata input took 168 ps at SS. Here the delay cells that
# earlier hold repairs left on paths short of setup take faster masters
# where their hold allows it, the cells of paths still short of setup
# take larger or faster masters where their neighbours and hold allow it
# (setup_sizes, flow/fix_repairs.tcl), leaves whose registers still miss
# setup and launch with time to spare take trims (capture_trims), and
# each register pin still short of hold gets a delay cell of its own,
# sized to the setup it has left (register_hold_cells). The stock setup
# repair by sizing alone stopped here with GRT-0703 after its first move
# and left len_mismatch_event at -181.8 ps (R12a). These run ahead of the
# clock changes below, which edit the database directly: after such an
# edit (a master swapped in the database) the next repair stopped with
# EST-0104. On R10a's database (R12d) they took setup in the stage from
# -82.9 to -74.2 ps (TNS -7,068.3 to -1,527.1 ps) and hold from -32.3 to
# -28.0 ps, and the final read -77.7 ps at SS
# (runs/engine-fix-repairs.rst).
hold_cell_swaps {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} 5.0
eco_report swaps
setup_sizes 2 400 5.0
capture_trims 2 100.0
set hold_cells 0
register_hold_cells 3 fix_hold 10.0
eco_report hold
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 10 -format end

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------

# A clock leaf whose register pins read over 65 ps at SS, about 55 ps at
# TT against sign-off's 60 ps, takes a BUFx16f of its own threshold
# voltage, as in the closing ECO: u_back.u_drain.u_queue.out_beat[257]
# read 88.5 ps at TT on R10a (S19).
set upsized [slow_leaf_upsizes 65.0]
dict for {name pair} $upsized {
    lassign $pair driver strong
    $driver swapMaster $strong
}
puts "fix: [dict size $upsized] clock leaf buffers with slow register pins swapped for BUFx16f"
eco_report clock

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------

# The clock tree sets each feeder and drain SRAM 50 ps ahead of the
# registers and each accumulator SRAM 200 ps (flow/engine_clock_tree.tcl).
# Routed, the feeder SRAMs' clock pins read 135 ps ahead of the loader's
# read_pointer register at SS, and their write inputs missed setup by up
# to 103.8 ps while their read outputs had 470 to 522 ps to spare (R10a,
# S19's parasitics).
#
# An SRAM whose write inputs miss setup therefore takes its write clock
# later by trims (BUFx4f, about 16.5 ps at SS and 8.5 ps at FF each), as
# many as close the miss with 5 ps over, no more than leave 10 ps of hold
# at FF on each delayed input with under 100 ps of setup; no repair here
# mends the other inputs' hold (a read address straight from a register
# read 2.1 ps of hold at FF on R10a's placement, and on R11e's final
# u_back.u_drain.u_up's addr_in[5] read -0.7 ps). Where the write clock
# pin (wclk) shares its net with the read clock pin, it moves to a copy of
# the SRAM's clock buffer behind the trims, and the read side keeps its
# clock. Where one pin clocks both sides (fakeram's clk), the trims go in
# front of the SRAM's own clock buffer, no more than leave its outputs
# 30 ps of setup. An SRAM whose clock buffer drives other cells keeps its
# clock.
proc pin_slacks {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
# Hold at FF of the pins with under 100 ps of setup
proc tight_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup ne "" && $setup ne "INF" && $setup < 100.0 && $hold ne "" && $hold ne "INF"} {
            set worst [expr {min($worst, $hold)}]
        }
    }
    return $worst
}
# count trims from the net feed onward, at x y; returns the last net
proc trim_chain_from {feed count x y} {
    global sram_trims
    set feed [add_trims $feed $count $x $y fix_sram_trim $sram_trims]
    incr sram_trims $count
    return $feed
}
proc sram_clock_trims {masters} {
    global sram_trims
    set sram_trims 0
    set trimmed 0
    foreach master $masters {
        foreach cell [get_cells * -filter "ref_name==$master"] {
            incr trimmed [sram_clock_trim $cell]
        }
    }
    puts "fix: $sram_trims clock trims for $trimmed SRAMs"
}
proc sram_clock_trim {cell} {
    set block [ord::get_db_block]
    set inst  [sta::sta_to_db_inst $cell]
    set write {}
    set clock_pins [dict create]
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set clock_pins $name $iterm
        } elseif {[dict exists $clock_pins rclk] || [string match w* $name] || ![string match r* $name]} {
            lappend write $pin
        }
    }
    set setup_in [pin_slacks $write slack_max]
    if {$setup_in >= 0.0} {
        return 0
    }
    set split [expr {[dict exists $clock_pins wclk] && [dict exists $clock_pins rclk] &&
                     [[dict get $clock_pins wclk] getNet] eq [[dict get $clock_pins rclk] getNet]}]
    set clock [dict get $clock_pins [expr {[dict exists $clock_pins wclk] ? "wclk" : "clk"}]]
    set net [$clock getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            return 0
        }
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set count [expr {int(ceil((5.0 - $setup_in) / 16.5))}]
    set count [expr {min($count, int(floor(([tight_hold $write] - 10.0) / 8.5)))}]
    set setup_out [pin_slacks [get_pins -of_objects $cell -filter "direction==output"] slack_max]
    if {!$split} {
        set count [expr {min($count, int(floor(($setup_out - 30.0) / 16.5)))}]
    }
    puts [format "fix: %s write inputs setup %.1f ps, hold %.1f ps, outputs setup %.1f ps: %d trims%s" \
        [$inst getName] $setup_in [tight_hold $write] $setup_out [expr {max($count, 0)}] \
        [expr {$split ? " on its own write clock" : ""}]]
    if {$count <= 0} {
        return 0
    }
    set input [$driver findITerm A]
    lassign [$driver getLocation] x y
    set feed [trim_chain_from [$input getNet] $count $x $y]
    if {$split} {
        set copy [odb::dbInst_create $block [$driver getMaster] fix_wclk_[$driver getName]]
        set out  [odb::dbNet_create $block fix_wclk_[$driver getName]_net]
        $out setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $out
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        $clock disconnect
        $clock connect $out
    } else {
        $input disconnect
        $input connect $feed
    }
    return 1
}
sram_clock_trims {fakeregfile_64x64 fakeram_256x128}
eco_report sram

# ---------------------------------------------------------------------------
# Clock pins far from their leaf, late port leaves
# ---------------------------------------------------------------------------

# The port registers' leaves are not balanced here: on R10a's database
# (R11c) moving them all again on the routed wires (balance_port_leaves,
# 48 split buffers and 24 trims taken off) left the loader's entries
# 74 ps before the reference register at SS and 88 ps after it at FF,
# since their long west-column leaves slow down at FF less than the
# trunk, and setup at SS fell to -108.0 ps on those entries. Only leaves
# late at FF lose trims (late_port_leaves, flow/fix_repairs.tcl).

far_sink_moves 65.0 10.0 20.0
eco_report sinks
late_port_leaves 24.0 38.0 1
eco_report ports
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 10 -format end

# ---------------------------------------------------------------------------
# Route of the changed nets
# ---------------------------------------------------------------------------

# A repair can leave a cell with no net on any signal pin (hold24143, an
# HB4xp67, on R11c, which stopped the finish stage's report); such cells
# go.
set dangling 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set connected 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set connected 1
        }
    }
    if {!$connected} {
        puts "fix: [$inst getName] ([[$inst getMaster] getName]) has no signal net and is removed"
        odb::dbInst_destroy $inst
        incr dangling
    }
}
puts "fix: $dangling cells without signal nets removed"

# New and resized cells are legalized with every other cell locked. The
# nets whose pins changed, or whose cells moved or changed master, lose
# their wires and get new guides from the global router.
eco_legalize
check_placement -verbose
set moved [reroute_moved]
set rerouted [reroute_nets $moved]
set destroyed [reroute_destroy $rerouted]
puts "fix: [llength $moved] cells new, resized or moved; [dict size $rerouted] nets to route again, $destroyed wires taken off"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/fix_congestion.rpt

# The tile clock's trunk in the spine (tile_clock_up_net,
# tile_clock_middle_net): the closing ECO's global router sent
# tile_clock_middle_net round on M4, M6 and M7 past the bus repeaters,
# 527 um against 289 um on R09f, and its slew at the south hub read
# 0.365 ns at SS on R10a (S19). Each such net (spine_trunk_nets,
# flow/fix_repairs.tcl) loses its wire and keeps the gcell columns of its
# pins straight on M5, with the pins' gcells from M1 up.
proc spine_trunk_guides {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    foreach name {M1 M2 M3 M4 M5} {
        set L($name) [$tech findLayer $name]
    }
    set guided {}
    foreach net [spine_trunk_nets] {
        lassign [pin_box $net] px py x0 x1 y0 y1
        set c0 [lindex [gcell_span $xs $x0] 0]
        set c1 [lindex [gcell_span $xs $x1] 1]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net clearGuides
        foreach x $px y $py {
            lassign [gcell_span $xs $x] g0 g1
            lassign [gcell_span $ys $y] q0 q1
            set guide [odb::dbGuide_create $net $L(M1) $L(M2) [guide_rect $g0 $q0 $g1 $q1] 0]
            $guide setIsConnectedToTerm 1
            foreach {name next} {M2 M3 M3 M4} {
                odb::dbGuide_create $net $L($name) $L($next) [guide_rect $g0 $q0 $g1 $q1] 0
            }
            odb::dbGuide_create $net $L(M4) $L(M4) [guide_rect $c0 $q0 $c1 $q1] 0
            odb::dbGuide_create $net $L(M4) $L(M5) [guide_rect $c0 $q0 $c1 $q1] 0
        }
        odb::dbGuide_create $net $L(M5) $L(M5) \
            [guide_rect $c0 [lindex [gcell_span $ys $y0] 0] $c1 [lindex [gcell_span $ys $y1] 1]] 0
        lappend guided [$net getName]
    }
    puts "fix: straight M5 guides for [llength $guided] clock nets in the spine: [join $guided {, }]"
    return $guided
}
spine_trunk_guides

# The detailed router lays every wire again on the guides. Kept, the
# other wires left the first detailed pass of R11a with over 680,000
# violations at a fifth of the die, as on R08e (X08, X09); laid again on
# their saved guides, the nets keep their global route.
reroute_all
detailed_route \
    -output_drc $build/fix_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter 6 \
    -verbose 1
puts "fix: [drt::detailed_route_num_drvs] detailed-route violations"
global_connect
write_db $build/fix.odb
