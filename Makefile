# every target runs from the repository root; build/ holds all outputs
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 8

.PHONY: all ci model bench signoff clean
all: ci

-include tools/tools.mk
-include tools/top.mk
-include tools/eco.mk
-include tb/bench.mk
-include tb/part_bench.mk
-include model/model.mk
-include flow/part.mk
-include flow/top.mk
-include flow/eco.mk
-include flow/study.mk
-include signoff/signoff.mk
-include tools/checks.mk
-include checks/checks.mk
-include eco/drill/bench.mk

clean:
	rm -rf $(BUILD)/*
