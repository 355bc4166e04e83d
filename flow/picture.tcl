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
save_image -width 700 $::env(FLOW_PICTURE)
