# the project's own checks: simulator and layout tool commands that checks/checks.mk calls

# four-state run of a generated harness: {files} names its file list, {top} the harness
CHECK_FOURSTATE_RUN := poppy sim -f {files} --top {top} --seed 1

# a Tcl script of OpenSTA commands with its settings in the environment
CHECK_STA_RUN := $(PNR_EXE) -no_splash -exit

# the workload run on the routed netlists, dumping every signal: $(1) file list, $(2) dump, $(3) log
define tool-workload-activity
	poppy sim -f $(1) --top ewa_top_tb -nospecify +test=workload +period_ns=8.5 -vcd $(2) > $(3) 2>&1
endef

# four-state run of a bench: $(1) top, $(2) cell library files, $(3) sources, $(4) plusargs
# zero-delay RTL trips the SRAM models' hold checks, so timing checks are off
fourstate_sim = poppy sim +notimingchecks $(addprefix -v ,$(2)) $(3) --top $(1) --seed 1 $(4)
