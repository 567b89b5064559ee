# SCAN CONTROLS
# Functional mode holds scan_en and test_mode low, so shift paths and the clock gates' test enables are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pme_hub.core.sdc]
