# ESTIMATES
# The layout tool's wire estimates follow the extraction rules, so a repair
# before routing sees about the delays that the routed design will have.
set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules

# HOLD REPAIR
# By default the repair also pads ends that meet the margin narrowly, as a
# reserve for wires still to come. With estimates from the extraction rules
# and the ECO on the routed wires, only the ends that miss are repaired.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# SETUP REPAIR ON THE ROUTED WIRES
# The repair prices area against slack and by default stopped a few ps short
# of the margin (RSZ-9933 with RSZ-0062), with room in the core to spare. A
# higher price of the period lets it reach the margin. Buffers stay, so that
# only the nets of the cells it changes are routed again.
proc repair_setup_routed {margin} {
    set_opt_config -area_per_period 10
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
}
