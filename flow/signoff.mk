# Whole sign-off from a clean checkout

# Each level is built to its stream and views, the channel first and its ECO included, then
# signed off with the sign-off command, and then held to every project check on its final
# database. The run ends with one line per item and fails if any item fails.
SIGNOFF_THREADS ?= 6
SIGNOFF_OUT ?= build/signoff

.PHONY: signoff

signoff:
	@SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_OUT=$(SIGNOFF_OUT) CHECK_THREADS=$(CHECK_THREADS) \
	  bash scripts/check_signoff.sh
