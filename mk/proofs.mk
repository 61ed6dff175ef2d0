# Proofs of tests/proofs: the mutants that the top-level bench does not catch, and the pair stream's broadcast rule

PROOF_DIR := $(BUILD)/proofs

.PHONY: proofs proof-rsqrt proof-strobe proof-broadcast proof-slot

proofs: proof-rsqrt proof-strobe proof-broadcast proof-slot

# Every r2 word through fpe_rsqrt against mutant 14, then against loop bit 25 of the same
# count, which must differ, after the check that each stage reads only the one before it.
proof-rsqrt:
	PROOF_BUILD=$(PROOF_DIR)/rsqrt tests/proofs/rsqrt/check_stages.sh
	PROOF_BUILD=$(PROOF_DIR)/rsqrt tools/proof_rsqrt.sh equal 0
	PROOF_BUILD=$(PROOF_DIR)/rsqrt tools/proof_rsqrt.sh differ 25

# The strobe reset mutant (103 in the draw on 1.0, 104 on 1.1) under the reset rule, and the runs
# that must fail
proof-strobe:
	PROOF_BUILD=$(PROOF_DIR)/strobe tests/proofs/strobe/run.sh

# The pair stream's rule on bc_x, bc_y and bc_z, which the slot 0 head registers rely on, and
# the two mutants that must break it
proof-broadcast:
	PROOF_BUILD=$(PROOF_DIR)/broadcast tests/proofs/broadcast/run.sh

# Mutant 103 of the 1.1 draw at the engine's ports and macro pins, the memory models' contract,
# and the runs that must fail
proof-slot:
	PROOF_BUILD=$(PROOF_DIR)/slot tests/proofs/slot/run.sh
