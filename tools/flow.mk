# Place and route tool for the layout flow (mk/flow.mk)

# Run the OpenROAD flow scripts on laypnr, which takes OpenROAD's commands
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE = /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE)

# Run a Tcl script on a saved database (read_db, reports, write_def)
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(THREADS)
