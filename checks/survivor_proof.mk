# Project proofs for mutant survivors (checks/survivor_proof.sh)

SURVIVOR_PROOF_WORK ?= build/survivor_proof

.PHONY: check-bist-hold-proof check-bist-hold-proof-selftest check-burst-desc-proof check-burst-desc-proof-selftest

# At the top, each detector's bist_hold equals its bist_request in every reached state, with covers; busy has no
# other reader
check-bist-hold-proof:
	@SURVIVOR_PROOF_WORK=$(SURVIVOR_PROOF_WORK) checks/survivor_proof.sh bist_hold

# The proof on a copy whose BIST starts on a fall of its start, which must fail from reset
check-bist-hold-proof-selftest:
	@SURVIVOR_PROOF_WORK=$(SURVIVOR_PROOF_WORK) SPOIL=1 checks/survivor_proof.sh bist_hold

# In the detector, a header loaded straight after the rerun's drain takes burst_desc's value either way, with a
# cover; burst_desc has no reader but the result's header load
check-burst-desc-proof:
	@SURVIVOR_PROOF_WORK=$(SURVIVOR_PROOF_WORK) checks/survivor_proof.sh burst_desc

# The proof on a copy whose buffer takes a new burst into a full bank, which must fail from reset
check-burst-desc-proof-selftest:
	@SURVIVOR_PROOF_WORK=$(SURVIVOR_PROOF_WORK) SPOIL=1 checks/survivor_proof.sh burst_desc
