# ---------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks for CI
# ---------------------------------------------------------------------------

# A constraint that matches nothing is an error here. OpenSTA only warns
# about a missing port, pin, cell, net or clock, so those warnings stop the
# session instead.
rename ::sta::sta_warn ::sta::sta_warn_original
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_original $id $message
}

source flow/setup.tcl
load_design $::env(STAGE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set errors 0

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set findings $build/ci_${mode}_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $findings
report_checks -unconstrained -path_delay max -format end -group_path_count 1 > $build/ci_${mode}_unconstrained.txt

# In shift mode the scan enable holds every clock gate's SE at 1, and
# OpenSTA then passes no clock edge through the gate, so the gated flops
# read as unconstrained there. Only the functional mode is held to it.
if {[file size $findings] > 0 && $mode eq "func"} {
    puts "ERROR: check_setup in mode $mode:\n[exec head -n 40 $findings]"
    incr errors
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Placed, inside the core, on the manufacturing grid and apart from
# each other.
set core   [$block getCoreArea]
set grid   [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "ERROR: macro [$inst getName] is not placed"
        incr errors
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ERROR: macro [$inst getName] lies outside the core"
        incr errors
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "ERROR: macro [$inst getName] is off the manufacturing grid"
        incr errors
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "ERROR: macros [$inst getName] and [$other getName] overlap"
            incr errors
        }
    }
    lappend macros $inst
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Cells are not yet on their rows after global placement, so the grid is
# checked alone and every cell's supply pins by their nets.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "ERROR: power grid of $net: $message"
        incr errors
    }
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open < 10} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
            incr open
        }
    }
}
if {$open} {
    puts "ERROR: $open supply pins are open"
    incr errors
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$errors} {
    error "$errors CI checks failed in mode $mode"
}
puts "ci checks in mode $mode: clean"
