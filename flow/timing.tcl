# Functional constraints for the flow, with parasitics from the kit's layers

source $kit/setRC.tcl
read_sdc constraints/func.sdc

# The test pins are left free, so that repair also sees the shift paths
# (flop to scan input) and the scan_en tree; sign-off holds them per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
