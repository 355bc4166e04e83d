source [file join [file dirname [info script]] common.tcl]

# The database of this session is never written back, because extraction
# drops the router's patches.
set ::clock_tree_built 1
load_stage $::env(FLOW_STAGE) both
set_routing_layers -signal $route_layers -clock $clock_layers

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(FLOW_SPEF)]
write_spef $::env(FLOW_SPEF)
puts "STAGE extract [file tail $::env(FLOW_SPEF)] DONE"
