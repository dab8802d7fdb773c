# Whole sign-off from a clean checkout

# Each level is built to its stream and views, the channel first and its ECO included, then
# signed off with the sign-off command into build/signoff/NAME, and then held to every project
# check on its final database. The run renews the recorded figures of each level that passed,
# drafts its record in build/checks/signoff/summary.txt and fails if any item fails.
SIGNOFF_THREADS ?= 6

.PHONY: signoff

signoff:
	@SIGNOFF_THREADS=$(SIGNOFF_THREADS) CHECK_THREADS=$(CHECK_THREADS) bash scripts/check_signoff.sh
