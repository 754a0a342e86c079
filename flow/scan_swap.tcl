# ---------------------------------------------------------------------------
# scan_swap.tcl : replace flops by their scan twins
# ---------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on the scan enable
# port's net, at the place of the flop it replaces if that was placed. SI
# stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm D] connect $data
    [$inst findITerm SE] connect $scan_enable
    if {$output ne "NULL"} {
        [$inst findITerm QN] connect $output
    }
    incr swapped
}

puts "scan flops: $swapped"
