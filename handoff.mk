# HAND-OFF VIEWS
# Folders that hold each level's final.* (the partition's also its abstract
# and timing views), such as a saved copy of a routed layout.
HANDOFF_PHASE_DIR ?= build/ftic_phase
HANDOFF_TOP_DIR ?= build/frome_tic
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3

HANDOFF_ARGS = --phase-dir $(HANDOFF_PHASE_DIR) --top-dir $(HANDOFF_TOP_DIR) --out $(HANDOFF_DIR) \
	--threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-bad

# Builds nothing upstream: the final databases must be there.
handoff:
	@python3 scripts/handoff/handoff.py $(HANDOFF_ARGS)

# Broken copies of the hand-off views must each fail their read-back.
handoff-bad:
	@python3 scripts/handoff/handoff.py $(HANDOFF_ARGS) --bad
