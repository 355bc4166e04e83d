source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Each DFFHQN flop is rebuilt as the SDFH scan flop of the same drive and
# threshold, with the same name and nets. Both have only QN, so no logic
# changes. SE goes to scan_en now. Until the chains are stitched after
# global placement, SI takes the flop's own QN, which keeps the pin timed
# and adds no wire.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {flop scan} $scan_flop_map {
        if {[string match ${flop}_* $name]} {
            set twin [string map [list $flop $scan] $name]
        }
    }
    if {$twin eq ""} continue

    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "SCAN swapped $swapped flops"

# CLOCK GATES
# Every register's clock gate opens in shift, so its test enable is scan_en.
# Synthesis ties the enables of the gates that it infers low. The SRAM gates
# keep theirs low, so the macros take no edge in shift.
set sram_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set drives_macro 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_macro 1
        }
    }
    if {$drives_macro} {
        incr sram_gates
    } else {
        reconnect [$inst findITerm SE] $scan_enable
    }
}
puts "SCAN $sram_gates SRAM clock gates keep their test enable low"
if {$sram_gates != [llength [macro_instances]]} {
    stage_error "[llength [macro_instances]] macros but $sram_gates SRAM clock gates"
}

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        stage_error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

global_connect
finish_stage 2_scan_swap
write_def $build_dir/2_scan_swap.def
