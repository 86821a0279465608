# Arrays to flops before synthesis

# Yosys infers a memory from every unpacked array and later widens it, so
# that the flops of several elements took the first element's name. Mapped
# here, each element keeps its own name, as the RTL comparison reads them.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
