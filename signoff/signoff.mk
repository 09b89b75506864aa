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

ci-checks: part-fpcheck-fails

# whole sign-off of every level from a clean checkout, then the project's own checks
signoff: signoff-part signoff-top checks

signoff-part: part-final part-views
	signoff run signoff/ewa_part.toml --out $(SIGNOFF_OUT)/ewa_part

signoff-top: top-final
	signoff run signoff/ewa_top.toml --out $(SIGNOFF_OUT)/ewa_top
