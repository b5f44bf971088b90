SYNTH_EXE := $(shell command -v gatesyn)
PLACE_ROUTE_EXE := $(shell command -v laypnr)
EQUIVALENCE_EXE := $(shell command -v eqcheck)
SIMULATOR_EXE := $(shell command -v poppy)

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
