source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The straps and their pins would cover the cells, so this session drops
# them before drawing.
foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    foreach swire [$supply getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$supply getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}
# The picture covers the die exactly, so that the spare groups can be
# marked on it afterwards from their places.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 700 $::env(FLOW_PICTURE)
