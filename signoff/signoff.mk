# sign-off runs; each --only run gets its own folder, since a run empties its folder
SIGNOFF_OUT := $(BUILD)/signoff_runs
LEVELS := ewa_part ewa_top

.PHONY: ci ci-part-function ci-top-function ci-flow ci-checks signoff signoff-part signoff-top

# continuous integration: function checks of both levels (coverage since RTL freeze), the
# partition flow through global placement with its equivalence, early and floorplan checks, the
# top's early run, and the project's own checks that need no routed layout
ci: ci-part-function ci-top-function ci-checks

ci-part-function:
	signoff run signoff/ewa_part.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ewa_part.function

ci-top-function:
	signoff run signoff/ewa_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ewa_top.function

# one after the other: the top's synthesis takes the partition's views from the same build
ci-flow:
	$(MAKE) --no-print-directory part-ci
	$(MAKE) --no-print-directory top-early-synth

# each check also once on an input that it must refuse
ci-checks: ci-flow
	$(MAKE) --no-print-directory part-fpcheck-fails check-scan check-reset-x check-utilisation checks-fail

# whole sign-off of every level from a clean checkout, then the project's own checks
signoff: signoff-part signoff-top checks

# whole runs write to the command's own folder, build/signoff/NAME, where the checks read them;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-part: part-final part-views
	signoff run signoff/ewa_part.toml $(SIGNOFF_ARGS)

signoff-top: signoff-part top-gds
	signoff run signoff/ewa_top.toml $(SIGNOFF_ARGS)

# hand-off views for chip integration, from the signed-off runs
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: signoff top-pads
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ewa_top $(HANDOFF)/ewa_part
	cp $(TOP_RESULTS)/ewa_top.gds $(BUILD)/signoff/ewa_top/layout/final.v $(HANDOFF)/ewa_top/
	cp $(BUILD)/signoff/ewa_top/parasitics/*.spef flow/ewa_top/ewa_top_func.sdc flow/ewa_top/ewa_top_shift.sdc \
	  $(TOP_BUILD)/ewa_top_pads.csv $(HANDOFF)/ewa_top/
	cp $(BUILD)/flow_part/views/* $(BUILD)/signoff/ewa_part/layout/final.v $(HANDOFF)/ewa_part/
	cp $(BUILD)/signoff/ewa_part/parasitics/*.spef flow/ewa_part/ewa_part_func.sdc flow/ewa_part/ewa_part_shift.sdc \
	  $(HANDOFF)/ewa_part/
	ls -l $(HANDOFF)/*
