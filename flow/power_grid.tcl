source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRAP PLACES
# The M9 straps repeat with the macro pairs, so each check macro, the
# narrowest, is crossed by one VDD and one VSS strap at the same offsets.
set checks {}
foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend checks [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
set checks [lsort -real $checks]
set pair_pitch [expr {[lindex $checks 1] - [lindex $checks 0]}]
set m9_pitch [expr {$pair_pitch / $straps_per_pair}]
if {$m9_pitch > $max_strap_pitch} {
    stage_error "M9 strap pitch [format %.2f $m9_pitch] um is over $max_strap_pitch um"
}
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set first_strap [expr {[lindex $checks 0] + $strap_inset + $strap_width / 2}]
set m9_offset [expr {fmod($first_strap - $core_left, $m9_pitch)}]
set m9_spacing [expr {$m9_pitch / 2 - $strap_width}]
puts [format "GRID M9 pitch %.3f um, offset %.3f um" $m9_pitch $m9_offset]

# GRID
# Below M9 there are only the cells' M1 rails and the via stacks that land
# on them and on the macros' M4 stripes. M8 carries no straps: with M8 in
# the grid, the grid builder joins the rails only under M8 straps and stops
# on the rails between them, while the M9 straps alone reach every rail.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch $upper_cut_pitch

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $upper_cut_pitch

pdngen

# MACRO STRAPS
proc straps_over {net box} {
    global block
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
                incr count
            }
        }
    }
    return $count
}

foreach inst [macro_instances] {
    foreach net {VDD VSS} {
        set count [straps_over $net [$inst getBBox]]
        if {!$count} {
            stage_error "no $net strap crosses macro [$inst getName]"
        }
    }
}

finish_stage 3_power_grid {constrained macros supply grid}
