# Hand-off views of the signed-off levels, into build/handoff with MANIFEST.txt

HANDOFF_SLICE_RUN ?= slice-release-6
HANDOFF_TOP_RUN ?= top-release-6
HANDOFF_WRITE = python3 scripts/handoff.py --out build/handoff

.PHONY: handoff handoff-slice handoff-top

# The databases are no prerequisites, so these targets never start the flow; a missing one fails
# the target. A level is refused until runs/signoff.csv has its sign-off rows.
handoff-slice:
	$(HANDOFF_WRITE) hlu_slice --run "$(HANDOFF_SLICE_RUN)"

handoff-top:
	$(HANDOFF_WRITE) hlu_top --run "$(HANDOFF_TOP_RUN)"

# Both levels, one after the other since they share the manifest.
handoff:
	$(MAKE) handoff-slice
	$(MAKE) handoff-top
