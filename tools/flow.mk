# Tools of the flow and their options
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := /usr/local/bin/eqcheck
IMAGE_EXE := /usr/local/bin/openroad

# Synthesis: SYNTH_CMD TOP OUT_DIR SDC SOURCES..
SYNTH_CMD = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl

# Place and route: the stock flow on laypnr, which takes OpenROAD's Tcl
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# Equivalence: EQUIV_CMD TOP OUT_DIR NETLIST SYNTH_DIR SOURCES..
EQUIV_CMD = bash $(PROJECT_ROOT)/tools/equiv.sh

# Constraint objects that match nothing fail the run: gatesyn's SDC-002, and the timer's
# "not found" and "does nothing" warnings in a laypnr log.
synth_sdc_check = if grep -E '\[SDC-002\]' $(1); then echo "$(1): constraints name missing objects"; false; fi
pnr_sdc_check = if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.|does nothing)' $(1); \
    then echo "$(1): constraints name missing objects"; false; fi
