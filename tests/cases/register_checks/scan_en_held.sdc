# Shift as the constraints once had it: scan_en held at 1 on the port, which leaves every register
# behind a clock gate without a clock in the timer
set_case_analysis 1 [get_ports scan_en]
