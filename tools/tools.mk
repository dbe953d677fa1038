# machine tools, named elsewhere only through these variables
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
OPENROAD := openroad
PYTHON ?= python3
TOOL_THREADS := 8
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

# bank synthesis (out folder, RTL file list, SDC files, Liberty folder)
SYNTH_BANK = $(SYNTH) --run-record $(1)/run-record.json tools/synth_bank.tcl $(1) $(2) "$(3)" $(4) $(KIT_DIR) $(TOOL_THREADS)

# a layout stage script
PNR_RUN = $(PNR) -exit -no_splash -threads $(TOOL_THREADS)

# bank netlist against the RTL
EQUIV_BANK = $(PYTHON) tools/equiv_bank.py --kit $(KIT_DIR) --threads $(TOOL_THREADS)

# layout pictures
IMAGE_RUN = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit -gui

# KLayout's Python, for the GDS merge
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
