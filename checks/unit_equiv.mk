# Unit equivalence of release 2.1's RTL with release 2.0's

UNIT_EQUIV_WORK ?= build/unit_equiv

.PHONY: check-unit-equiv check-unit-equiv-selftest

# Every changed unit proved by k-induction against release 2.0's, with the open gaps listed
check-unit-equiv:
	@UNIT_EQUIV_WORK=$(UNIT_EQUIV_WORK) checks/unit_equiv.sh

# The proofs on a spoiled copy of release 2.1's RTL, where each spoiled unit must fail from reset
check-unit-equiv-selftest:
	@UNIT_EQUIV_WORK=$(UNIT_EQUIV_WORK) SPOIL=1 checks/unit_equiv.sh
