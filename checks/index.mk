# Array index bounds of the engines and result units

INDEX_WORK ?= build/index_work

.PHONY: check-index-selftest check-index-proof check-index-proof-selftest

# The extra bench's index checkers on a spoiled copy of the RTL, which must fail with each checker's message
check-index-selftest:
	@INDEX_WORK=$(INDEX_WORK) checks/index_selftest.sh

# Both bounds proved by k-induction, with a cover of each top value
check-index-proof:
	@INDEX_WORK=$(INDEX_WORK) checks/index_proof.sh

# Both proofs on the spoiled copy, which must fail in the base case on the bound that each fault breaks
check-index-proof-selftest:
	@INDEX_WORK=$(INDEX_WORK) SPOIL=1 checks/index_proof.sh
