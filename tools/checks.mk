# the project's own checks: simulator and layout tool commands that checks/checks.mk calls

# four-state run of a generated harness: {files} names its file list, {top} the harness
CHECK_FOURSTATE_RUN := poppy sim -f {files} --top {top} --seed 1

# a Tcl script of OpenSTA commands with its settings in the environment
CHECK_STA_RUN := $(PNR_EXE) -no_splash -exit

# the workload run on the routed netlists, dumping every signal: $(1) file list, $(2) dump, $(3) log
define tool-workload-activity
	poppy sim -f $(1) --top ewa_top_tb -nospecify +test=workload +period_ns=8.5 -vcd $(2) > $(3) 2>&1
endef
