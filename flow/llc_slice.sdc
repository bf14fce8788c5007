# Flow constraints of the slice: the functional mode with scan_en left free, so that repair also sees the shift paths

source constraints/llc_slice_func.sdc

# Scan enable free
# Sign-off holds scan_en at 0 or 1 by mode, and the flow repairs both sets of paths at once.
unset_case_analysis [get_ports scan_en]
# The ports' valid and ready outputs are gated by scan_en, which is static in each mode. Those paths
# are not timed here, and the scan enables of the flops keep a functional budget.
set_false_path -from [get_ports scan_en] -to [all_outputs]
