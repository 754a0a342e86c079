# ---------------------------------------------------------------------------
# clock_leaves.tcl : clock tree helpers of the engine's tree and ECO stages
# ---------------------------------------------------------------------------

# The clock gate above a leaf's driver, or nothing
proc leaf_gate {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Trims
# ---------------------------------------------------------------------------

# The trims that feed an instance's clock input one after the other, each
# with no other load, nearest first
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc trim_chain {inst} {
    set chain {}
    set input [clock_input $inst]
    while {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(eco_)?clock_trim_} [[$driver getInst] getName]]} {
            break
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [$net getBTermCount]} {
            break
        }
        lappend chain [$driver getInst]
        set input [[$driver getInst] findITerm A]
    }
    return $chain
}

# Takes out the first count trims of a chain; their nets are dropped from
# the extracted file and read at placement's estimate
proc remove_trims {chain count} {
    global dropped_nets
    if {![info exists dropped_nets]} {
        set dropped_nets {}
    }
    foreach trim [lrange $chain 0 [expr {$count - 1}]] {
        set input [[$trim findITerm A] getNet]
        set output [[$trim findITerm Y] getNet]
        lappend dropped_nets [$input getName] [$output getName]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $output
    }
}

# ---------------------------------------------------------------------------
# Straight drops
# ---------------------------------------------------------------------------

# A drop runs along its band on M6 and down M7 to the tile's clock bar on
# M6. The global router took R08e's inner drops down M7 one to seven gcells
# beside the bar and joined them to it sideways on M6 over the tile, where
# the tile leaves no capacity (66 of the ECO's 78 overflows), and the
# detailed router then laid those jogs on M8 between the supply straps: 14
# rule markers, two M8.L.1 violations and one short to VSS at sign-off
# (S12). On E14 the outer drops ran along the band on M2 and M4 instead,
# and their tile pins read up to 103 ps of slew at TT against 60 ps. Every
# drop therefore gets guides of its own: the buffer's gcell from M1 to M6,
# M6 along the band to the gcell column over the bar's centre, that column
# straight down M7 to the bar's gcell, and M6 there. Guides live in the
# database, and the detailed router reads them there. Returns the number
# of drops given guides.
proc straight_drop_guides {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
    set straight 0
    foreach inst [$block getInsts] {
        if {![string match *_clock_drop [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        set net [$output getNet]
        set bar ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set bar $iterm
            }
        }
        if {$bar eq ""} {
            error "straight_drop_guides: [$net getName] reaches no tile"
        }
        lassign [$output getAvgXY] found x y
        set bar_box [$bar getBBox]
        set column_x [expr {([$bar_box xMin] + [$bar_box xMax]) / 2}]
        set bar_y [expr {([$bar_box yMin] + [$bar_box yMax]) / 2}]
        lassign [gcell_span $xs $x] x0 x1
        lassign [gcell_span $ys $y] y0 y1
        lassign [gcell_span $xs $column_x] c0 c1
        lassign [gcell_span $ys $bar_y] bar_y0 bar_y1
        $net clearGuides
        for {set i 0} {$i < 5} {incr i} {
            set guide [odb::dbGuide_create $net [lindex $layers $i] [lindex $layers [expr {$i + 1}]] \
                [guide_rect $x0 $y0 $x1 $y1] 0]
            if {$i == 0} {
                $guide setIsConnectedToTerm 1
            }
        }
        odb::dbGuide_create $net [lindex $layers 5] [lindex $layers 5] \
            [guide_rect [expr {min($x0, $c0)}] $y0 [expr {max($x1, $c1)}] $y1] 0
        odb::dbGuide_create $net [lindex $layers 5] [lindex $layers 6] [guide_rect $c0 $y0 $c1 $y1] 0
        odb::dbGuide_create $net [lindex $layers 6] [lindex $layers 6] \
            [guide_rect $c0 [expr {min($y0, $bar_y0)}] $c1 [expr {max($y1, $bar_y1)}]] 0
        set guide [odb::dbGuide_create $net [lindex $layers 5] [lindex $layers 6] [guide_rect $c0 $bar_y0 $c1 $bar_y1] 0]
        $guide setIsConnectedToTerm 1
        incr straight
    }
    puts "drops given straight guides: $straight"
    return $straight
}

# The gcell bounds around a coordinate, from the grid's sorted origins
proc gcell_span {origins value} {
    set index [expr {[lsearch -sorted -integer -bisect $origins $value]}]
    set low [lindex $origins $index]
    set high [lindex $origins [expr {$index + 1}]]
    if {$high eq ""} {
        set high [expr {$low + [lindex $origins 1] - [lindex $origins 0]}]
    }
    return [list $low $high]
}

proc guide_rect {x0 y0 x1 y1} {
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    return $rect
}
