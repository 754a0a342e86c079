# ---------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 cells
# ---------------------------------------------------------------------------

yosys -import

set design    $::env(DESIGN)
set build     $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
source flow/$design.cfg.tcl

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT comes first, so dfflibmap and the tie and buffer cells take LVT.
set liberty_files {}
foreach vt $synth_vts {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# DFFHQx4 has no scan twin, and SDF, ICG and the thin cells stay out of mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

set liberty_args {}
set dont_use_args {}
foreach lib $liberty_files {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
    lappend liberty_args -liberty $lib
}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Macros and hardened blocks as black boxes
foreach lib $synth_macro_libs {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

read_verilog -sv -defer -I rtl {*}$rtl_files
foreach stub $black_boxes {
    read_verilog -sv -lib -I rtl $stub
}
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# No adder map and no ABC here: the delay-driven ABC run below maps the
# arithmetic as plain logic, which is faster than the kit's full adders.
# Carry chains take a parallel prefix.
synth -flatten -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# ---------------------------------------------------------------------------
# Flip-flops
# ---------------------------------------------------------------------------

# Flops take the name of the register they hold, so equivalence and scan
# reports can follow them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex $liberty_files 0] {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

setundef -zero
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_area.txt stat {*}$liberty_args

set cells   [lindex [tee -q -s result.string select -count t:*] 0]
set flops   [lindex [tee -q -s result.string select -count t:DFF* t:SDF*] 0]
set buffers [lindex [tee -q -s result.string select -count t:BUF* t:HB*] 0]
set gates   [lindex [tee -q -s result.string select -count t:ICG*] 0]
set macros  0
foreach name $macro_names {
    incr macros [lindex [tee -q -s result.string select -count t:$name] 0]
}

set channel [open $build/synth_stat.txt w]
puts $channel [format "%-12s %8s" design $design]
puts $channel [format "%-12s %8d" cells $cells]
puts $channel [format "%-12s %8d" flops $flops]
puts $channel [format "%-12s %8d" buffers $buffers]
puts $channel [format "%-12s %8d" clock_gates $gates]
puts $channel [format "%-12s %8d" macros $macros]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
