source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_libraries
read_layers
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints $sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    foreach {flop twin} $scan_flop_map {
        if {[string match ${flop}_* $name]} {
            set master [$db findMaster [string map [list $flop $twin] $name]]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set core_area [expr {($cell_area + $macro_area) / $start_utilisation}]

set data_master [$db findMaster fakeram_256x128]
set check_master [$db findMaster fakeram7_256x32]
set data_width [microns [$data_master getWidth]]
set check_width [microns [$check_master getWidth]]

foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [microns [$found getWidth]]
        set row_height [microns [$found getHeight]]
    }
}

proc on_sites {x} {
    global site_width
    expr {ceil($x / $site_width - 1e-6) * $site_width}
}

set check_offset [on_sites [expr {$data_width + $macro_channel}]]
set pair_pitch [on_sites [expr {$check_offset + $check_width + $pair_gap}]]
set row_width [expr {4 * $pair_pitch + $macro_halo}]

# The outline was derived once, at RTL freeze, from the starting
# utilisation. It stays fixed, so that a later netlist change never moves the
# die. The utilisation and aspect that it gives are printed for the check.
lassign $core_size core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
if {$core_width < $row_width} {
    stage_error "the macro row of [format %.2f $row_width] um is wider than the core"
}
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
puts [format "FLOORPLAN cell area %.0f um2, macro area %.0f um2, core %.3f x %.3f um, aspect %.3f" \
          $cell_area $macro_area $core_width $core_height $aspect]
puts [format "FLOORPLAN starting utilisation %.1f%%, derived core %.0f um2" \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_area]
if {$aspect > $max_aspect} {
    stage_error "the core has aspect [format %.2f $aspect], over $max_aspect"
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Each bank holds two pairs. A pair is the data macro and the check macro of
# the same rank when both are sorted by name.
set slots {}
foreach {bank pattern} $bank_patterns {
    foreach master $macro_masters {
        set found {}
        foreach inst [macro_instances] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend found [$inst getName]
            }
        }
        set members($master) [lsort -dictionary $found]
        if {[llength $found] != 2} {
            stage_error "bank $bank has [llength $found] instances of $master, not 2"
        }
    }
    foreach data $members(fakeram_256x128) check $members(fakeram7_256x32) {
        lappend slots $bank $data $check
    }
}

# The row runs west to east along the south edge of the core. The data macro
# is mirrored so its pins face east into the channel, and the check macro
# keeps its pins on the west side of the channel. Every pair starts a whole
# number of sites after the one before, so the power straps cross each pair
# at the same offsets.
set pair 0
foreach {bank data check} $slots {
    set x [expr {$core_left + $pair * $pair_pitch}]
    place_macro -macro_name $data -location [list $x $core_bottom] -orientation MY
    place_macro -macro_name $check -location [list [expr {$x + $check_offset}] $core_bottom] -orientation R0
    puts "FLOORPLAN $bank pair: $data, $check"
    incr pair
}
foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Row pieces beside a macro that got no tap are too short for one. They
# are removed and covered by a placement blockage.
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {!$has_tap} {
        create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] \
                                     [microns [$box xMax]] [microns [$box yMax]]]
        odb::dbRow_destroy $row
        puts "FLOORPLAN row [$row getName] has no tap and is blocked"
    }
}

# PINS
# The stream buses are spread evenly in bit order, the input stream over
# the west half of the north edge and the output stream over the east half,
# where the neighbouring tiles abut. The scan pins are spread up the east
# edge, chain 0 lowest, as the chains are cut into bands from the south.
set middle [expr {$die_right / 2.0}]
set in_pins {in_valid in_ready}
set out_pins {out_valid out_ready}
for {set bit 0} {$bit < 160} {incr bit} {
    lappend in_pins "in_data\[$bit\]"
    lappend out_pins "out_data\[$bit\]"
}
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_chains / 2} {
        lappend scan_pins scan_en
    }
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

proc spread_pins {pins edge start end} {
    global die_top die_right pin_layer_vertical pin_layer_horizontal
    set step [expr {($end - $start) / [llength $pins]}]
    set place [expr {$start + $step / 2}]
    foreach pin $pins {
        if {$edge eq "top"} {
            place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $place $die_top] \
                -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_right $place] \
                -force_to_die_boundary
        }
        set place [expr {$place + $step}]
    }
}
spread_pins $in_pins top $core_left [expr {$middle - $pin_gap / 2}]
spread_pins $out_pins top [expr {$middle + $pin_gap / 2}] $core_right
spread_pins $scan_pins right $core_bottom $core_top

# The pin placer put the west pins here from release 1.0 to 1.4, and a
# later netlist moved them, so they are placed at those centres.
foreach {pin y} $west_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
}

# SUPPLIES
foreach {net type} {VDD POWER VSS GROUND} {
    if {[$block findNet $net] eq "NULL"} {
        set supply [odb::dbNet_create $block $net]
        $supply setSpecial
        $supply setSigType $type
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

finish_stage 1_floorplan
