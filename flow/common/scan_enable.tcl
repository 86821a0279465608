# Scan enable tree

# The functional SDC holds scan_en at 0, and repair_design leaves a constant
# net unbuffered, so its thousands of SE and clock gate loads would stay on
# one wire. The case analysis is lifted for this session only, so that the
# repair builds a buffer tree for it. Later stages read the SDC again.
unset_case_analysis [get_ports scan_en]
