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
# The spacing is rounded down to 10 nm. The grid builder rounds it itself
# and then finds the pitch too small for width and spacing (PDN-0175).
set m9_spacing [expr {floor(($m9_pitch / 2 - $strap_width) * 100) / 100}]
puts [format "GRID M9 pitch %.3f um, offset %.3f um" $m9_pitch $m9_offset]
puts [format "GRID M8 pitch %.3f um, offset %.3f um" $m8_pitch $m8_offset]

# GRID
# The rails reach M9 by their own via stacks. M8 runs along the rails, so an
# M8 strap over the rows would cut off the rails of the other net beneath
# it (PDN-0179). The M8 straps therefore lie only over the macros, where no
# rows are, and join M9 alone.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch $upper_cut_pitch -max_columns $stack_columns

# The macro grids of neighbouring pairs must not meet in the 2 um between
# them, or an M9 strap there gets two M8 via arrays on different cut grids.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $upper_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $upper_cut_pitch

pdngen

# M2 END-CAPS
# The deck wants V1 corners 30 nm apart unless the M2 runs over 5 nm past
# the cut (27 nm if one of them does). The stacks' M2 pads end 2 nm past
# their last cut, where a signal via of the router can sit closer, so each
# pad is lengthened to 10 nm.
set end_cap [expr {round(0.010 * $dbu)}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set cuts {}
            set pad ""
            foreach box [$shape getViaBoxes] {
                switch [[$box getTechLayer] getName] {
                    V1 { lappend cuts [$box xMin] [$box xMax] }
                    M2 { set pad $box }
                }
            }
            if {$pad eq "" || ![llength $cuts]} continue
            set left [expr {min([$pad xMin], [tcl::mathfunc::min {*}$cuts] - $end_cap)}]
            set right [expr {max([$pad xMax], [tcl::mathfunc::max {*}$cuts] + $end_cap)}]
            odb::dbSBox_create $swire [$pad getTechLayer] $left [$pad yMin] $right [$pad yMax] STRIPE
        }
    }
}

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

# An M9 strap across a macro's edge gets the M8 via arrays of the macro
# grid and the rail stacks of the core grid on one spot, which the router
# then finds as cut shorts. The inset and the strap count must avoid it.
set reach [expr {round($macro_grid_halo * $dbu)}]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
                foreach edge [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]] {
                    if {[$shape xMin] <= $edge && [$shape xMax] >= $edge} {
                        stage_error "an M9 $net strap crosses the edge of macro [$inst getName]"
                    }
                }
            }
        }
    }
}

finish_stage 3_power_grid {constrained macros supply grid}
