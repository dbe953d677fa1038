# tsf_bank, functional mode: the scan enable
#
# The top holds scan_en low in this mode, so it is a constant here, and its
# tree is timed only in the shift mode, where it is held high. The shift paths
# into the scan inputs stay timed in both modes. Synthesis, layout and
# sign-off read this file after the main constraints.
set_case_analysis 0 [get_ports scan_en]
