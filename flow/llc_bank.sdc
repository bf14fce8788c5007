# Flow constraints of the bank: the functional mode with scan_en left free, so that repair also sees the shift paths

source constraints/llc_bank_func.sdc

# Scan enable free
# Sign-off holds scan_en at 0 or 1 by mode, and the flow repairs both sets of paths at once.
unset_case_analysis [get_ports scan_en]
# scan_en is static in each sign-off mode, where case analysis holds it, so no sign-off path starts from
# it. Its setup is left out here as well, because the enables of every flop and clock gate would
# otherwise take the repair at 1149 ps. Its hold stays, and the shift paths keep both checks.
set_false_path -setup -from [get_ports scan_en]
