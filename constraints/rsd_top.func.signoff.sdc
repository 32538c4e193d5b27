# TEST CONTROLS
# Functional operation holds scan and test off. The flow's own SDC leaves both free, so that
# its hold repair also covers the shift paths, and holds them at 0 only for setup repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]
