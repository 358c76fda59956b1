# ============================================================================
# proofs.mk
# Proofs of the mutant survivors
# ============================================================================

# The script proves each survivor unobservable and then runs each proof on
# a bad input from tests/cases, which must fail. Its exit status is that of
# the whole.
.PHONY: proofs
proofs:
	tb/formal/prove.sh build/formal
