# STATUS SNAPSHOT PROOF
.PHONY: prove-eco2 prove-eco2-fault

prove-eco2: eco2-src
	bash $(ECO2)/proof/run.sh

# The request without its idle-slot condition: this target must fail, and
# says so in a verdict line for make faults.
prove-eco2-fault: eco2-src
	bash $(ECO2)/proof/run.sh fault

FAULT_TARGETS += prove-eco2-fault
