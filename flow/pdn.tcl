# ---------------------------------------------------------------------------
# pdn.tcl : supply connections and power grid
# ---------------------------------------------------------------------------

source flow/setup.tcl
load_design floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

dict with m5_strap {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $strap_offset
}
dict with m6_strap {
    add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $strap_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Engine straps above the tiles
foreach {layer width spacing pitch offset lower cut_pitch} $pdn_top_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers [list $lower $layer] {*}$cut_pitch
}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# Each entry names the masters, their straps and their connections.
foreach {cells straps connects} $macro_grids {
    define_pdn_grid -name [lindex $cells 0] -voltage_domains CORE -macro -cells $cells -halo {1.0 1.0 1.0 1.0}
    foreach {layer width spacing pitch offset} $straps {
        add_pdn_stripe -grid [lindex $cells 0] -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach {lower upper cut_pitch} $connects {
        add_pdn_connect -grid [lindex $cells 0] -layers [list $lower $upper] {*}$cut_pitch
    }
}

# ---------------------------------------------------------------------------
# Build and check
# ---------------------------------------------------------------------------

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
