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
