# sign-off runs; each --only run gets its own folder, since a run empties its folder
SIGNOFF_OUT := $(BUILD)/signoff_runs
LEVELS := ewa_part ewa_top

.PHONY: ci ci-function ci-flow ci-checks signoff signoff-part signoff-top

# continuous integration: function checks of both levels, the partition flow through global
# placement with its equivalence, early and floorplan checks, and the top's early run
ci: ci-function ci-flow ci-checks

ci-function:
	signoff run signoff/ewa_part.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ewa_part.function
	signoff run signoff/ewa_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ewa_top.function

ci-flow: part-ci top-early-synth

# the project's own checks that need no routed layout, and each once on a bad input
ci-checks: ci-flow
	$(MAKE) --no-print-directory part-fpcheck-fails check-scan check-reset-x check-utilisation checks-fail

# whole sign-off of every level from a clean checkout, then the project's own checks
signoff: signoff-part signoff-top checks

# whole runs write to the command's own folder, build/signoff/NAME, where the checks read them
signoff-part: part-final part-views
	signoff run signoff/ewa_part.toml

signoff-top: signoff-part top-final
	signoff run signoff/ewa_top.toml
