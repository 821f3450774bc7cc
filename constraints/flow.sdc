# Layout constraints: functional mode with the test pins left free

source [file join [file dirname [info script]] func.sdc]

# Test pins
# Free scan_en and scan_mode so that placement and repair also see the shift paths and fix their hold.
unset_case_analysis [get_ports {scan_en scan_mode}]
