# ---------------------------------------------------------------------------
# engine_mend.tcl : last repairs on the fix stage's routed database
# ---------------------------------------------------------------------------

# The fix stage times its repairs on the closing ECO's wires, and routes
# again; its own figures are estimates (on R13f it read -160.5 ps of
# setup at SS where the routed database read -71.8 ps), and its detailed
# route ended with two M3 spacing markers against VSS. This stage reads
# the fix stage's routed database with its own extracted wires at SS and
# FF, makes a few repairs that it times at once on those wires and takes
# back where they do not hold, gives the nets that changed and those of
# the fix stage's markers a new global route, keeps the other nets' guides
# and lays every wire again:
# - register pins short of hold take delay cells of their own, as in the
#   fix stage (register_hold_cells, flow/fix_repairs.tcl);
# - registers that launch setup misses from behind clock trims take a
#   clock buffer of their own fed from higher up the trim chain
#   (launch_leads, below);
# - register clock pins over the slew limit move to a nearer leaf or take
#   a buffer (far_sink_moves, flow/fix_repairs.tcl), and leaf buffers
#   whose register pins stay slow take a BUFx16f (slow_leaf_upsizes,
#   flow/close_repairs.tcl).

source flow/eco.tcl
source flow/clock_leaves.tcl
source flow/close_repairs.tcl
source flow/fix_repairs.tcl
source flow/reroute.tcl
eco_load fix
set db    [ord::get_db]
set block [ord::get_db_block]
eco_report routed

# The nets' pins and the cells' places before the repairs, the saved
# guides and the extracted wires (flow/reroute.tcl)
reroute_start $build/fix_eco.spef
eco_report extracted
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# Delay cells in front of register pins short of hold, sized to the setup
# they have left: on R13f sign-off read 15 accumulator sums short of hold
# at SS (worst -26.4 ps) and the pass controller's ready register at FF
# (-4.8 ps), where the fix stage, timing on the closing ECO's wires, read
# them with hold to spare. The timer's own edits (insert_buffer) run ahead
# of the edits in the database below, after which insert_buffer stopped
# with EST-0104.
set hold_cells 0
register_hold_cells 3 mend_hold 5.0
eco_report hold

# ---------------------------------------------------------------------------
# Earlier launch
# ---------------------------------------------------------------------------

# On R13f the worst setup paths at SS, 50 of them, started at
# u_core_reset.reset_n_fanout, whose leaf takes nine trims ahead of its
# buffer (eight from the tree stage and the ECO for the leaf's other
# registers): the register's clock read 638.2 ps at SS, the loader's
# release_line registers that it resets 507.6 ps, and the worst path
# through it -71.8 ps; its paths' hold read 162.0 ps at SS or more and
# its own input 646.0 ps of setup. A register that launches a path short
# of setup, on no port path (the port registers stay within sign-off's
# port skew of their mean) and behind a leaf with trims ahead of it,
# takes a BUFx4f beside it that drives its clock pin from the net ahead
# of the first count trims, as many as close its worst miss with 2 ps
# over at 16.5 ps a trim, at most 'most'. The count keeps margin ps of
# hold on its launched paths and of setup at its own inputs at 17.5 ps a
# trim, and the change is taken back unless its worst launched path
# gains 5 ps and those checks keep margin ps once timed.
proc launch_leads {most margin} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set ports  [port_registers]
    set starts [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path startpoint]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] ||
            [string match ICG* [[$inst getMaster] getName]] || [dict exists $ports [$inst getName]]} {
            continue
        }
        dict set starts [$inst getName] $inst
    }
    set led 0
    dict for {name inst} $starts {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net    [$clock getNet]
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set chain [trim_chain $driver]
        lassign [register_slacks $inst] launch hold setup
        set count [expr {min($most, [llength $chain], int(ceil((2.0 - $launch) / 16.5)))}]
        set count [expr {min($count, int(floor((min($hold, $setup) - $margin) / 17.5)))}]
        puts [format "mend: %s launches with %.1f ps, hold %.1f ps, input setup %.1f ps, %d trims ahead of its leaf: %d" \
            $name $launch $hold $setup [llength $chain] [expr {max($count, 0)}]]
        if {$count <= 0} {
            continue
        }
        set feed [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master mend_launch_$led]
        set output [odb::dbNet_create $block mend_launch_${led}_net]
        $output setSigType CLOCK
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $clock disconnect
        $clock connect $output
        lassign [register_slacks $inst] new_launch new_hold new_setup
        if {$new_launch < $launch + 5.0 || $new_hold < $margin || $new_setup < $margin} {
            puts [format "mend: %s taken back: launches with %.1f ps, hold %.1f ps, input setup %.1f ps" \
                $name $new_launch $new_hold $new_setup]
            $clock disconnect
            $clock connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            continue
        }
        puts [format "mend: %s takes mend_launch_%d: launches with %.1f ps, hold %.1f ps, input setup %.1f ps" \
            $name $led $new_launch $new_hold $new_setup]
        incr led
    }
    puts "mend: $led registers launch from higher up their trim chains"
}
launch_leads 8 10.0
eco_report launch

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

# Register clock pins over 60 ps of slew at SS: sign-off read five of the
# accumulators' chain_index registers at up to 63.1 ps at TT on R13f,
# against a limit of 60 ps, where the fix stage read them under its
# trigger of 65 ps at SS. The leaf upsizes edit the database directly
# and run last.
far_sink_moves 60.0 10.0 20.0 mend_clock_sink
set upsized [slow_leaf_upsizes 60.0]
dict for {name pair} $upsized {
    lassign $pair driver strong
    $driver swapMaster $strong
}
puts "mend: [dict size $upsized] clock leaf buffers with slow register pins swapped for BUFx16f"
eco_report clock
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end

# ---------------------------------------------------------------------------
# Route of the changed nets
# ---------------------------------------------------------------------------

eco_legalize
check_placement -verbose
set rerouted [reroute_nets [reroute_moved]]

# The signal nets of the fix stage's detailed-route markers are laid again
set report [open $build/fix_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
    }
}
close $report

set destroyed [reroute_destroy $rerouted]
puts "mend: [dict size $rerouted] nets to route again, $destroyed wires taken off"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/mend_congestion.rpt

# The detailed router lays every wire again on the guides, as in the fix
# stage, and works until no marker is left, or for 20 passes. With the
# other wires kept (R14a, on R13f's fix database), it stopped in its
# first pass with "checkConnectivity break, net res_tdata[150]", a net
# that this stage had not changed.
reroute_all
detailed_route \
    -output_drc $build/mend_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter 20 \
    -verbose 1
puts "mend: [drt::detailed_route_num_drvs] detailed-route violations"
global_connect
write_db $build/mend.odb
