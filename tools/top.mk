# top synthesis: out folder, RTL file list, SDC, Liberty folder, bank Liberty
SYNTH_TOP = $(SYNTH) --run-record $(1)/run-record.json tools/synth_top.tcl $(1) $(2) $(3) $(4) $(5) $(TOP_THREADS)

# a layout stage script of the top
TOP_PNR_RUN = $(PNR) -exit -no_splash -threads $(TOP_THREADS)
