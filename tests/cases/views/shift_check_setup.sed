# The shift mode's case value back on scan_en instead of the scan flip-flops' SE pins.
/^set_case_analysis 1 \[get_pins {.*\/SE}\]$/d
$a\
set_case_analysis 1 [get_ports {scan_en}]
