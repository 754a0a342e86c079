# ---------------------------------------------------------------------------
# gemm_engine.floorplan.tcl : engine outline, tiles, SRAMs and pins
# ---------------------------------------------------------------------------

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc dbu {value} {
    global dbu
    return [expr {int(round($value * $dbu))}]
}

proc snap_up {value step} {
    return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}

# ---------------------------------------------------------------------------
# Cell area of each band
# ---------------------------------------------------------------------------

# Registers take their band by name. Logic takes the band of the registers
# it feeds, searched backwards level by level. The few cells that feed only
# SRAMs, tiles or ports take the band of their driver, or else the west.
proc scan_area {master} {
    global db dbu
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set band_of [dict create]
set front {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {band patterns} $band_registers {
        foreach pattern $patterns {
            if {[string match $pattern $name] && ![dict exists $band_of $inst]} {
                dict set band_of $inst $band
                lappend front $inst
            }
        }
    }
}

while {[llength $front]} {
    set next {}
    foreach inst $front {
        set band [dict get $band_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![dict exists $band_of $source] &&
                    ![[$source getMaster] isBlock] && ![[$source getMaster] isSequential]} {
                    dict set band_of $source $band
                    lappend next $source
                }
            }
        }
    }
    set front $next
}

set band_area [dict create north 0.0 south 0.0 west 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set band west
    if {[dict exists $band_of $inst]} {
        set band [dict get $band_of $inst]
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
                [dict exists $band_of [[$net getFirstOutput] getInst]]} {
                set band [dict get $band_of [[$net getFirstOutput] getInst]]
                break
            }
        }
    }
    dict set band_area $band [expr {[dict get $band_area $band] + [scan_area $master]}]
}

# ---------------------------------------------------------------------------
# Tiles and SRAMs
# ---------------------------------------------------------------------------

proc find_macros {spec} {
    global block
    lassign $spec master pattern
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp "^$pattern\$" $name -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {![llength $found]} {
        error "no $master instance matches $pattern"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set down_projection [find_macros $down_macros]
set accumulators    [find_macros $accumulator_macros]
set up_projection   [lindex [find_macros $up_macros] 0]

set tile_master_db [$db findMaster $tile_master]
set tile_width  [um [$tile_master_db getWidth]]
set tile_height [um [$tile_master_db getHeight]]
set tile_rows    4
set tile_columns 4

set down_master [[lindex $down_projection 0] getMaster]
set down_width  [um [$down_master getWidth]]
set down_height [um [$down_master getHeight]]
set up_width    [um [[$up_projection getMaster] getWidth]]
set up_height   [um [[$up_projection getMaster] getHeight]]

# Hold buffers in front of each SRAM input, counted into its band
set buffer_master [$db findMaster $hold_buffer_master]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
proc hold_area {macros} {
    global buffer_area hold_buffers_per_input
    set inputs 0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                incr inputs
            }
        }
    }
    return [expr {$inputs * $hold_buffers_per_input * $buffer_area}]
}
dict set band_area west  [expr {[dict get $band_area west] + [hold_area $down_projection]}]
dict set band_area south [expr {[dict get $band_area south] + [hold_area [concat $accumulators $up_projection]]}]
dict for {band area} $band_area {
    puts [format "%-6s band logic %8.1f um2 with hold buffers" $band $area]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set array_height [expr {$tile_rows * $tile_height}]
set array_width  [expr {$tile_columns * $tile_width + $spine_width}]
if {abs($spine_width / $width_step - round($spine_width / $width_step)) > 1e-6} {
    error "spine width $spine_width is off the $width_step um grid"
}

# West column: the down-projection macros with the feeder channel east of
# them, at least as wide as the up-projection macro at its south end.
set feeder_width [expr {[dict get $band_area west] / $band_utilization / $array_height}]
set array_x [expr {$edge_channel + max($down_width + $feeder_width, $up_width + $macro_halo)}]
set array_x [snap_up $array_x $width_step]

# The tiles' clock bars must stay clear of the M7 straps that run over them,
# so the array moves east by grid steps until every column's bar is clear.
set bar_box {}
foreach mterm [$tile_master_db getMTerms] {
    if {[$mterm getName] eq "clk"} {
        set box [$mterm getBBox]
        set bar_box [list [um [$box xMin]] [um [$box xMax]]]
    }
}
lassign [lrange $pdn_top_straps 0 4] strap_layer strap_width strap_spacing strap_pitch strap_offset
proc bar_clear {array_x} {
    global bar_box tile_columns tile_width spine_width strap_width strap_spacing strap_pitch strap_offset
    lassign $bar_box low high
    for {set c 0} {$c < $tile_columns} {incr c} {
        set x [expr {$array_x + $c * $tile_width + ($c >= $tile_columns / 2 ? $spine_width : 0)}]
        set start [expr {fmod($x + $low - 0.2 - $strap_offset, $strap_pitch)}]
        set end   [expr {$start + $high - $low + 0.4}]
        if {$end > $strap_pitch || $start < 2 * $strap_width + $strap_spacing} {
            return 0
        }
    }
    return 1
}
while {![bar_clear $array_x]} {
    set array_x [format %.3f [expr {$array_x + $width_step}]]
}

set die_width [snap_up [expr {$array_x + $array_width + $edge_channel}] $width_step]
set band_width [expr {$die_width - $array_x}]

# South band: the accumulators' share of the band plus its logic, and tall
# enough that the up-projection macro ends below the last pair of
# down-projection macros, which sit at the top of their tile row.
set accumulator_area [expr {[llength $accumulators] * ($down_width + $macro_halo) * ($down_height + 2 * $macro_halo)}]
set south_by_area [expr {$core_margin + ([dict get $band_area south] / $band_utilization + $accumulator_area) / $band_width}]
set m4_pitch 0.048
set up_y [format %.3f [expr {ceil($core_margin / $m4_pitch) * $m4_pitch}]]
set pair_height [expr {2 * $down_height + $macro_halo}]
set south_by_up [expr {$up_y + $up_height + $macro_halo + $pair_height + $macro_halo / 2 - $tile_height}]
set array_y [snap_up [expr {max($south_by_area, $south_by_up)}] $height_step]

# North band
set row_height 0.270
set north_height [expr {[dict get $band_area north] / $band_utilization / $band_width}]
set north_height [snap_up [expr {max($north_height, 4 * $macro_halo, $north_band_height)}] $row_height]
set die_height [format %.3f [expr {$array_y + $array_height + $north_height + $core_margin}]]

puts [format "outline %.3f x %.3f um, west column %.3f um, south band %.3f um, north band %.3f um" \
    $die_width $die_height $array_x $array_y $north_height]
puts [format "south band by area %.1f um, by the up-projection macro %.1f um" $south_by_area $south_by_up]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
    -site      $site

source flow/tracks.tcl

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc tile_x {column} {
    global array_x tile_width spine_width tile_columns
    return [expr {$array_x + $column * $tile_width + ($column >= $tile_columns / 2 ? $spine_width : 0)}]
}

proc tile_y {row} {
    global array_y tile_height tile_rows
    return [expr {$array_y + ($tile_rows - 1 - $row) * $tile_height}]
}

for {set r 0} {$r < $tile_rows} {incr r} {
    for {set c 0} {$c < $tile_columns} {incr c} {
        set inst [$block findInst [format $tile_instance $r $c]]
        if {$inst eq "NULL"} {
            error "tile [format $tile_instance $r $c] not found"
        }
        place_fixed $inst [tile_x $c] [tile_y $r] R0
    }
}

set spine_x [expr {[tile_x [expr {$tile_columns / 2}]] - $spine_width / 2}]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# Every SRAM has its pins on its west edge on M4, so a mirrored copy faces
# east. Heights stay on the M4 pitch, which puts the pins on tracks.
proc macro_y {y} {
    global m4_pitch
    return [format %.3f [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]]
}

# Down-projection macros 2r and 2r+1 beside tile row r, at the top of the
# row, mirrored to face the feeder channel.
foreach inst $down_projection {
    set m [lsearch $down_projection $inst]
    set r [expr {$m / 2}]
    set top [expr {[tile_y $r] + $tile_height - $macro_halo / 2 - ($m % 2) * ($down_height + $macro_halo)}]
    place_fixed $inst $edge_channel [macro_y [expr {$top - $down_height}]] MY
}

# Up-projection macro at the south end of the west column, facing the drain
place_fixed $up_projection $edge_channel $up_y MY

# Accumulators in one row under their tile columns, midway down the south
# band. Each half holds its columns' eight lane macros and one adapter
# macro, alternately mirrored so that pairs face one read-modify-write
# channel.
set lane_macros [expr {([llength $accumulators] - $tile_columns / 2) / $tile_columns}]
set accumulator_y [macro_y [expr {($core_margin + $array_y - $down_height) / 2}]]
for {set half 0} {$half < 2} {incr half} {
    set first [expr {2 * $half}]
    set order [lrange $accumulators [expr {$first * $lane_macros}] [expr {($first + 1) * $lane_macros - 1}]]
    lappend order [lindex $accumulators [expr {$tile_columns * $lane_macros + $half}]]
    lappend order {*}[lrange $accumulators [expr {($first + 1) * $lane_macros}] [expr {($first + 2) * $lane_macros - 1}]]

    set span [expr {2 * $tile_width}]
    set gap [expr {($span - [llength $order] * $down_width) / [llength $order]}]
    set x [expr {[tile_x $first] + $gap / 2}]
    foreach inst $order {
        set orient [expr {[lsearch $order $inst] % 2 ? "R0" : "MY"}]
        place_fixed $inst [format %.3f [expr {floor($x / $m4_pitch) * $m4_pitch}]] $accumulator_y $orient
        set x [expr {$x + $down_width + $gap}]
    }
}

# ---------------------------------------------------------------------------
# Pin tracks
# ---------------------------------------------------------------------------

# Free tracks of an edge between low and high, clear of the M5 straps on the
# north and south edges, of the M6 straps for M6 pins and of the pins placed
# so far on the same layer.
set taken [dict create]
set track_grid {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set pin_width  {M4 0.024 M5 0.024 M6 0.032}

proc edge_tracks {edge low high {layer ""}} {
    global m5_strap m6_strap taken track_grid pin_layer_horizontal pin_layer_vertical core_margin
    if {$layer eq ""} {
        set layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    }
    lassign [dict get $track_grid $layer] offset pitch
    set blocked {}
    if {$edge in {north south}} {
        dict with m5_strap {
            for {set start $strap_offset} {$start < $high} {set start [expr {$start + $strap_pitch}]} {
                lappend blocked [expr {$start - 0.1}] [expr {$start + 2 * $strap_width + $strap_spacing + 0.1}]
            }
        }
    }

    # The grid's offset counts from the core's edge to the first strap's
    # centre line.
    if {$layer eq "M6"} {
        dict with m6_strap {
            set start [expr {$core_margin + $strap_offset - $strap_width / 2}]
            for {} {$start < $high} {set start [expr {$start + $strap_pitch}]} {
                lappend blocked [expr {$start - 0.1}] [expr {$start + 2 * $strap_width + $strap_spacing + 0.1}]
            }
        }
    }
    if {[dict exists $taken $edge $layer]} {
        foreach position [dict get $taken $edge $layer] {
            lappend blocked [expr {$position - 0.07}] [expr {$position + 0.07}]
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

proc put_pin {name edge position {layer ""}} {
    global taken die_width die_height pin_length pin_layer_horizontal pin_layer_vertical pin_width
    if {$layer eq ""} {
        set layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    }
    set inset [expr {$pin_length / 2}]
    switch $edge {
        west  { set location [list $inset $position] }
        east  { set location [list [expr {$die_width - $inset}] $position] }
        north { set location [list $position [expr {$die_height - $inset}]] }
        south { set location [list $position $inset] }
    }
    set width [dict get $pin_width $layer]
    if {$edge in {west east}} {
        set size [list $pin_length $width]
    } else {
        set size [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set placed {}
    if {[dict exists $taken $edge $layer]} {
        set placed [dict get $taken $edge $layer]
    }
    dict set taken $edge $layer [linsert $placed end $position]
}

# Evenly spread pins over the free tracks between low and high
proc spread_pins {names edge low high} {
    set tracks [edge_tracks $edge $low $high]
    set total [llength $tracks]
    set count [llength $names]
    if {$count > $total} {
        error "$count pins need more than the $total free tracks of the $edge edge from $low to $high"
    }
    foreach name $names i [lsearch -all $names *] {
        put_pin $name $edge [lindex $tracks [expr {int(($i + 0.5) * $total / $count)}]]
    }
}

# Bits of a port in index order
proc bits {port} {
    global block
    if {[$block findBTerm $port] ne "NULL"} {
        return [list $port]
    }
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first "$port\[" $name] == 0} {
            lappend found [list [string trim [string range $name [string length $port] end] {[]}] $name]
        }
    }
    if {![llength $found]} {
        error "no port $port"
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Centre of a tile pin in engine coordinates
proc tile_pin {inst_name pin} {
    global block
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------------------
# West pins
# ---------------------------------------------------------------------------

# Byte k of the activations on the track of its K-row's act_in pins in tile
# column 0, so that the feeder's three stages lie on the path into the tile.
set act_data [bits act_data]
set rows_per_tile [expr {[llength [bits act_data]] / 8 / $tile_rows}]
foreach name $act_data bit [lsearch -all $act_data *] {
    set k [expr {$bit / 8}]
    set tile [format $tile_instance [expr {$k / $rows_per_tile}] 0]
    lassign [tile_pin $tile "act_in\[[expr {8 * ($k % $rows_per_tile) + $bit % 8}]\]"] x y
    put_pin $name west $y
}

# Token control and the core reset at the top of tile row 0, beside the
# pass control and the core reset synchronizer. Weight load above it and
# along the north band.
set top [expr {[tile_y 0] + $tile_height}]
set control {}
foreach port {act_valid act_ready act_slot act_last act_final rst_n} {
    lappend control {*}[bits $port]
}
spread_pins $control west [expr {$top - 3.0}] [expr {$top - 0.5}]

# The top down-projection macro blocks M1 to M4 beside the lower part of
# the weight load pins. Those pins are on M6, which crosses the macro, and
# the pins above it alternate between M4 and M6 tracks.
set load {}
foreach port {wl_tvalid wl_tready wl_tlast wl_tdest wl_tuser wl_tdata} {
    lappend load {*}[bits $port]
}
set load_low    [expr {[tile_y 0] + $tile_height / 2}]
set load_high   [expr {$die_height - 1.0}]
set macro_clear [expr {[um [[[lindex $down_projection 0] getBBox] yMax]] + $macro_halo}]
set load_tracks {}
foreach track [edge_tracks west $load_low $load_high M6] {
    lappend load_tracks [list $track M6]
}
foreach track [edge_tracks west $macro_clear $load_high M4] {
    lappend load_tracks [list $track M4]
}
set load_tracks [lsort -real -index 0 $load_tracks]
if {[llength $load] > [llength $load_tracks]} {
    error "[llength $load] weight load pins need more than [llength $load_tracks] tracks"
}
foreach name $load i [lsearch -all $load *] {
    lassign [lindex $load_tracks [expr {int(($i + 0.5) * [llength $load_tracks] / [llength $load])}]] y layer
    put_pin $name west $y $layer
}

# ---------------------------------------------------------------------------
# North and south pins
# ---------------------------------------------------------------------------

# The bus enters and leaves at the spine, bit i of vb_in on the track of bit
# i of vb_out, with the clock root on the spine's centre line.
set bus_in  [concat [bits vb_in_valid] [bits vb_in_data]]
set bus_out [concat [bits vb_out_valid] [bits vb_out_data]]
set clock_x [lindex [edge_tracks south [expr {$spine_x - 0.1}] [expr {$spine_x + 0.5}]] 0]
put_pin clk south $clock_x

set half_span [expr {[llength $bus_in] * 0.096 * 1.2 / 2}]
set tracks [edge_tracks south [expr {$spine_x - $half_span}] [expr {$spine_x + $half_span}]]
set north_tracks [edge_tracks north [expr {$spine_x - $half_span}] [expr {$spine_x + $half_span}]]
set tracks [lmap track $tracks {expr {$track in $north_tracks ? $track : [continue]}}]
set total [llength $tracks]
if {[llength $bus_in] > $total} {
    error "the bus needs more than the $total free tracks at the spine"
}
foreach name_in $bus_in name_out $bus_out i [lsearch -all $bus_in *] {
    set x [lindex $tracks [expr {int(($i + 0.5) * $total / [llength $bus_in])}]]
    put_pin $name_in north $x
    put_pin $name_out south $x
}

# Results west of the bus
set results {}
foreach port {res_tvalid res_tready res_tlast res_tdata} {
    lappend results {*}[bits $port]
}
set results_span [expr {[llength $results] * 0.096 * 1.2}]
spread_pins $results south [expr {$spine_x - $half_span - 1.0 - $results_span}] [expr {$spine_x - $half_span - 1.0}]

# ---------------------------------------------------------------------------
# East pins
# ---------------------------------------------------------------------------

# Each scan output on the track of its tile row's chain end, with the chain
# input on the free track below it.
for {set r 0} {$r < $tile_rows} {incr r} {
    for {set k 0} {$k < 4} {incr k} {
        set chain [expr {4 * $r + $k}]
        lassign [tile_pin [format $tile_instance $r [expr {$tile_columns - 1}]] "scan_out\[$k\]"] x y
        put_pin "scan_out\[$chain\]" east $y
        put_pin "scan_in\[$chain\]" east [lindex [edge_tracks east [expr {$y - 1.0}] [expr {$y - 0.05}]] end]
    }
}

# APB, its clock and reset, and the static inputs beside the south band
set apb {}
foreach port {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr test_mode scan_en} {
    lappend apb {*}[bits $port]
}
spread_pins $apb east [expr {$core_margin + 2.0}] [expr {$array_y - 2.0}]

# ---------------------------------------------------------------------------
# Registers placed by script
# ---------------------------------------------------------------------------

# Each bus stage fills every other row of its part of a band at the spine,
# bit by bit in the order of the pins: the first in the north band, the
# second between the tiles and the accumulators and the third between the
# accumulators and the south edge. The pass control's registers go into the
# feeder channel beside the token pins. All are spaced for their scan twins
# with a site to spare on each side, clear of the rows that the taps' halo
# removes.
set bus_low  [expr {$spine_x - 2 * $half_span}]
set bus_high [expr {$spine_x + 2 * $half_span}]
set array_top [expr {$array_y + $array_height}]
set top [expr {$die_height - $core_margin}]
set register_boxes [dict create \
    bus_entry    [list $bus_low [expr {$array_top + $macro_halo}] $bus_high $top] \
    bus_middle   [list $bus_low [expr {$accumulator_y + $down_height + $macro_halo}] $bus_high [expr {$array_y - $macro_halo}]] \
    bus_exit     [list $bus_low $core_margin $bus_high [expr {$accumulator_y - $macro_halo}]] \
    pass_control [list [expr {$edge_channel + $down_width + $macro_halo}] [expr {$array_top - 12.0}] \
                       [expr {$array_x - $macro_halo}] [expr {$array_top - $macro_halo / 2}]]]

# Rows are cut around the tiles and SRAMs first, since the tap insertion
# that follows leaves a row whole once it holds a placed cell. The taps
# then stand every 25 um of a row on the site grid, from the row's west
# end, and the columns step around them.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel between the west edge and the west column's macros carries
# the west pins' wires round the macros, which block M1 to M4. Logic placed
# in it left those wires no room, so its row pieces and their end caps are
# removed.
set west_macros [concat $down_projection [list $up_projection]]
set channel_top [dbu [expr {[tcl::mathfunc::max {*}[lmap inst $west_macros {um [[$inst getBBox] yMax]}]] + $macro_halo}]]
set channel_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [dbu $edge_channel] && [$box yMax] <= $channel_top} {
        lappend channel_rows $row
    }
}
set channel_top_row [tcl::mathfunc::max {*}[lmap row $channel_rows {[$row getBBox] yMax}]]
foreach inst [$block getInsts] {
    set location [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" &&
        [$location xMax] <= [dbu $edge_channel] && [$location yMax] <= $channel_top_row} {
        odb::dbInst_destroy $inst
    }
}
foreach row $channel_rows {
    odb::dbRow_destroy $row
}
set channel_rows [llength $channel_rows]
puts "west edge channel: $channel_rows row pieces removed"

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set tap_pitch  [expr {floor(25.0 / $site_width) * $site_width}]
set tap_width  [um [[$db findMaster $tap_cell] getWidth]]
proc bit_index {name} {
    if {[regexp {\[(\d+)\][^\[]*$} $name -> index]} {
        return $index
    }
    return -1
}

foreach {group patterns} $placed_registers {
    set members {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend members [list [bit_index $inst_name] $inst_name $inst]
                break
            }
        }
    }
    set members [lmap member [lsort -integer -index 0 [lsort -index 1 $members]] {lindex $member 2}]

    lassign [dict get $register_boxes $group] x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] >= $y0 && [um [$box yMax]] <= $y1 && [um [$box xMin]] < $middle && [um [$box xMax]] > $middle} {
            lappend rows [list [um [$box yMin]] [$row getOrient]]
            set row_start [um [$box xMin]]
            set x0 [expr {max($x0, [um [$box xMin]])}]
            set x1 [expr {min($x1, [um [$box xMax]])}]
        }
    }
    set rows [lsort -real -index 0 $rows]
    set used {}
    foreach row $rows n [lsearch -all $rows *] {
        if {$n % 2 == 0} {
            lappend used $row
        }
    }

    set width [um [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]]
    set pitch [expr {ceil(($width + 2 * $site_width) / $site_width) * $site_width}]

    # A bus stage takes only the rows it needs to spread over the width of
    # the bus pins, so that each bit runs straight on M7 from stage to stage.
    # Packed at the spine, the wires jogged sideways over the tiles.
    if {[string match bus_* $group]} {
        set spread [expr {max(1, int(2 * $half_span / $pitch))}]
        set needed [expr {int(ceil([llength $members] / double($spread)))}]
        set used [lrange $used 0 [expr {min($needed, [llength $used]) - 1}]]
    }
    set columns [expr {int(($x1 - $x0) / $pitch)}]
    if {[llength $members] > $columns * [llength $used]} {
        error "$group needs [llength $members] places, the box has [expr {$columns * [llength $used]}]"
    }
    set step [expr {int(ceil([llength $members] / double([llength $used])))}]
    set x [expr {ceil(($x0 + ($x1 - $x0 - $step * $pitch) / 2) / $site_width) * $site_width + $site_width}]
    set places {}
    while {[llength $places] < $step} {
        set tap [expr {$row_start + floor(($x + $pitch - $row_start) / $tap_pitch) * $tap_pitch}]
        if {$tap + $tap_width + 2 * $site_width > $x && $tap < $x + $pitch} {
            set x [expr {$tap + $tap_width + 2 * $site_width}]
            continue
        }
        lappend places $x
        set x [expr {$x + $pitch}]
    }
    if {[lindex $places end] + $pitch > $x1} {
        error "$group runs past its box at [lindex $places end] um"
    }
    foreach inst $members n [lsearch -all $members *] {
        lassign [lindex $used [expr {$n % [llength $used]}]] y orient
        place_fixed $inst [lindex $places [expr {$n / [llength $used]}]] $y $orient
    }
    puts "$group: [llength $members] registers in [llength $used] rows from [format %.3f [lindex $places 0]] um"
}

# ---------------------------------------------------------------------------
# Spine
# ---------------------------------------------------------------------------

# The spine is kept free of placed logic, so that only the bus repeaters and
# the clock trunk, which repair and the tree add later, sit in it.
set blockage [odb::dbBlockage_create $block \
    [dbu [expr {$spine_x - $spine_width / 2}]] [dbu $array_y] \
    [dbu [expr {$spine_x + $spine_width / 2}]] [dbu [expr {$array_y + $array_height}]]]
$blockage setSoft
