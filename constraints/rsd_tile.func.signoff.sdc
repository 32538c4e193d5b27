# TEST CONTROLS
# Functional operation holds scan off. The flow's own SDC leaves scan_en free, so that its
# hold repair also covers the shift paths, and holds it at 0 only for setup repair.
set_case_analysis 0 [get_ports scan_en]
