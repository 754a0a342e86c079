# ---------------------------------------------------------------------------
# gemm_tile.floorplan.tcl : tile outline, pin twins and clock bar
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Near square at the target utilization, with the height on the common
# grid of rows and horizontal tracks and the width on the sites and
# vertical tracks, so that tracks line up across abutted tiles.
set area   [expr {$cell_area / $target_utilization}]
set height [expr {max(1, round(sqrt($area) / $height_step)) * $height_step}]
set width  [expr {ceil($area / ($height - 2 * $core_margin) / $width_step) * $width_step}]
set width  [format %.3f $width]
set height [format %.3f $height]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] \
    -site      $site

source flow/tracks.tcl

# ---------------------------------------------------------------------------
# Pin tracks
# ---------------------------------------------------------------------------

# Tracks of one layer between low and high that keep clear of the power
# straps, which reach the tile's edges on M5 and M6.
proc free_tracks {low high offset pitch strap} {
    dict with strap {
        set blocked {}
        for {set start $strap_offset} {$start < $high} {set start [expr {$start + $strap_pitch}]} {
            lappend blocked [expr {$start - 0.1}] [expr {$start + 2 * $strap_width + $strap_spacing + 0.1}]
        }
    }
    set tracks {}
    for {set n [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $n * $pitch <= $high} {incr n} {
        set position [expr {$offset + $n * $pitch}]
        set clear 1
        foreach {start end} $blocked {
            if {$position > $start && $position < $end} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks [format %.3f $position]
        }
    }
    return $tracks
}

# Evenly spaced picks from a list of free tracks, one for each pin
proc spread {tracks count} {
    set total [llength $tracks]
    if {$count > $total} {
        error "$count pins need more than the $total free tracks of the edge"
    }
    set picks {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picks [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $picks
}

# Bits of each port, by bus name and in index order
set port_bits [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend port_bits $base [list $index $name]
    } else {
        dict lappend port_bits $name [list 0 $name]
    }
}
dict for {base bits} $port_bits {
    dict set port_bits $base [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bits {port {first 0} {count 0}} {
    global port_bits
    set all [dict get $port_bits $port]
    if {$count == 0} {
        return $all
    }
    return [lrange $all $first [expr {$first + $count - 1}]]
}

# ---------------------------------------------------------------------------
# West and east twins
# ---------------------------------------------------------------------------

# One band per K-row from the north edge down, holding the row's
# activations, valid, bank, adapter weights and scan chain.
set rows [llength [bits act_valid_in]]
set west {}
for {set k 0} {$k < $rows} {incr k} {
    lappend west {*}[bits act_valid_in $k 1] {*}[bits act_bank_in $k 1]
    lappend west {*}[bits act_in [expr {8 * $k}] 8]
    lappend west {*}[bits adp_in [expr {32 * $k}] 32]
    lappend west {*}[bits scan_in $k 1]
    if {$k == $rows / 2 - 1} {
        lappend west {*}[bits scan_en_in]
    }
}

set no_straps {strap_offset 0 strap_pitch 1e9 strap_width 0 strap_spacing 0}
set tracks [free_tracks 1.0 [expr {$height - 1.0}] 0.012 0.048 $no_straps]
set places [lreverse [spread $tracks [llength $west]]]
set inset [expr {$pin_length / 2}]
foreach name $west y $places {
    place_pin -pin_name $name -layer $pin_layer_horizontal \
        -location [list $inset $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
    place_pin -pin_name [string map {_in _out} $name] -layer $pin_layer_horizontal \
        -location [list [expr {$width - $inset}] $y] -pin_size [list $pin_length 0.024] -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# North and south twins
# ---------------------------------------------------------------------------

# Partial sums and weights of MAC column j above and below column j, the
# conveyor control in the middle and the adapter column at the east end.
set columns [expr {[llength [bits psum_in]] / 24}]
set north {}
for {set j 0} {$j < $columns} {incr j} {
    lappend north {*}[bits psum_in [expr {24 * $j}] 24]
    lappend north {*}[bits wt_data_in [expr {16 * $j}] 16]
    if {$j == $columns / 2 - 1} {
        lappend north {*}[bits wt_valid_in] {*}[bits wt_bank_in] {*}[bits wt_hops_in]
    }
}
lappend north {*}[bits apsum_in]

set tracks [free_tracks 1.0 [expr {$width - 1.0}] 0.012 0.048 $m5_strap]
set places [spread $tracks [llength $north]]
foreach name $north x $places {
    place_pin -pin_name $name -layer $pin_layer_vertical \
        -location [list $x [expr {$height - $inset}]] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    place_pin -pin_name [string map {_in _out} $name] -layer $pin_layer_vertical \
        -location [list $x $inset] -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Clock bar
# ---------------------------------------------------------------------------

# A short M6 bar in the middle of the tile, between two M6 straps, which the
# engine reaches with an M7 drop from above.
set tracks [free_tracks [expr {$height / 2 - 3.0}] [expr {$height / 2 + 3.0}] 0.016 0.064 $m6_strap]
set y [lindex $tracks [expr {[llength $tracks] / 2}]]
set x [format %.3f [expr {round($width / 2 / 0.064) * 0.064 + 0.016}]]
place_pin -pin_name $clock_port -layer $clock_bar_layer \
    -location [list $x $y] -pin_size [list $clock_bar_length 0.032]
