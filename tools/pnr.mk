# ----------------------------------------------------------------------------
# pnr.mk  Place-and-route executable for the layout flow
# ----------------------------------------------------------------------------
OPENROAD_EXE ?= /usr/local/bin/laypnr

# Repair call of the ECO stage on a routed layout
PNR_TOOLS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_REPAIR_TCL ?= $(PNR_TOOLS_DIR)/eco_repair.tcl
