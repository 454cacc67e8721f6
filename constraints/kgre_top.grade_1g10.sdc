# Kenema-GRE top, settings of the 1.10 GHz speed grade
# Read before the functional constraints, which take this in place of the
# 1.06 GHz grade's period: the core clock is 909 ps at SS (Kenema-GRE
# specification, Speed grades). The port budgets are the same in both grades.
set core_period 909
