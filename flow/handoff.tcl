source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

# One corner a session, so that the model gets this corner's clock-to-output
# and no other.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/final/$top.odb
set ::clock_tree_built 1
set_wire_values
set_routing_layers -signal $route_layers -clock $clock_layers

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${top}_$corner.spef
read_spef $handoff_dir/${top}_$corner.spef
read_constraints $sdc

# VIEWS
write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $handoff_dir/$top.lef
}
puts "STAGE handoff $corner DONE"
