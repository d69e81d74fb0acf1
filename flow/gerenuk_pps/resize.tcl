# Gerenuk-PPS placement repair

# Buffer the scan enable like any other net
# Both modes hold scan_en by case analysis, and repair_design leaves a constant net alone, so the
# 11,000 SE pins would keep one unbuffered net. The analysis is lifted for this session only.
unset_case_analysis [get_ports scan_en]
