# Scan enable in function

# Hold scan_en low
# scan_en is tied low in function. The flow of release 1.2 reads the function constraints without this file,
# so that the shift paths between scan flops also get hold repair at the clk period. The 1.5 GHz grade's flow
# reads it, as sign-off does.
set_case_analysis 0 [get_ports scan_en]
