# cxl_ll constraints for synthesis through routing

source constraints/cxl_ll_func.sdc

# Scan enable
# Leave scan_en free. An ICG whose SE is held at 1 passes no edge in OpenSTA, so shift paths through clock gates would get no hold repair.
unset_case_analysis [get_ports scan_en]
