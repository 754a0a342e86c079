# ---------------------------------------------------------------------------
# setup.tcl : libraries, level settings and design loading
# ---------------------------------------------------------------------------

set design    $::env(DESIGN)
set build     $::env(BUILD_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
source flow/$design.cfg.tcl

set_thread_count $::env(NUM_THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA skips.
suppress_message STA 1212

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]

# A stage that sets corners before this file times all of them in one
# session, each under the kit's name. Other stages time one corner.
if {![info exists corners]} {
    set corners [list $corner]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach lib_corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    }
    foreach lib $macro_libs {
        read_liberty {*}$scope [string map [list _SS_ _${lib_corner}_ _SS.lib _${lib_corner}.lib] $lib]
    }
}

set tap_cell  TAPCELL_ASAP7_75t_L
set site      asap7sc7p5t

# ---------------------------------------------------------------------------
# Design loading
# ---------------------------------------------------------------------------

# Loads the synthesized netlist or a stage's database, then the mode's
# constraints and the kit's wire parasitics.
proc load_design {stage} {
    global design build tech_lef cell_lefs macro_lefs mode platform
    if {$stage eq "synth"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $build/synth.v
        link_design $design
    } else {
        read_db $build/$stage.odb
        clear_pin_access
    }
    read_sdc constraints/$design.$mode.sdc
    source $platform/setRC.tcl

    # Thin cells, scan flops and clock gates stay out of repair.
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}]
}

# Takes the detailed router's pin access off a loaded database: the
# patterns that each master keeps, each instance's pattern index and each
# pin's preferred access points. Pin access worked out for a whole
# database at once gives the same patterns and indices in every run.
# Worked out again after cells were added or resized in the same session,
# it gave the new instances' patterns other indices from one run to the
# next, on one thread too, and the detailed router then laid other wires
# (runs/repeat.rst). So every stage starts without pin access, and
# pin_access or detailed_route works it out once, after the stage's last
# change to the cells.
proc clear_pin_access {} {
    set block [ord::get_db_block]
    set patterns [dict create]
    foreach inst [$block getInsts] {
        set index [$inst getPinAccessIdx]
        if {$index < 0} {
            continue
        }
        set master [$inst getMaster]
        if {![dict exists $patterns $master] || [dict get $patterns $master] < $index} {
            dict set patterns $master $index
        }
        $inst setPinAccessIdx -1
    }
    dict for {master top} $patterns {
        for {set index 0} {$index <= $top} {incr index} {
            $master clearPinAccess $index
        }
    }
    foreach iterm [$block getITerms] {
        $iterm clearPrefAccessPoints
    }
    if {[dict size $patterns]} {
        puts "load_design: pin access of [dict size $patterns] masters cleared"
    }
}

# Worst slack, total negative slack and instance count in one log line
proc report_stage {stage} {
    set block [ord::get_db_block]
    set wns [sta::format_time [sta::worst_slack_cmd max] 1]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    puts [format "%-14s wns %8s ps  tns %10s ps  cells %7d" $stage $wns $tns [llength [$block getInsts]]]
}
