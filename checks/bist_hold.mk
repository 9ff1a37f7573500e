# The detector BIST's busy and the BIST hold

BIST_HOLD_WORK ?= build/bist_hold

.PHONY: check-bist-hold-proof check-bist-hold-proof-selftest

# bist_hold equals bist_request in every state the top reaches, by k-induction, with covers; busy has no other reader
check-bist-hold-proof:
	@BIST_HOLD_WORK=$(BIST_HOLD_WORK) checks/bist_hold_proof.sh

# The proof on a copy whose BIST starts on a fall of its start, which must fail from reset
check-bist-hold-proof-selftest:
	@BIST_HOLD_WORK=$(BIST_HOLD_WORK) SPOIL=1 checks/bist_hold_proof.sh
