# Evaluator tile, settings of the 1.10 GHz speed grade
# Read before the functional constraints, which take these in place of the
# 1.06 GHz grade's: the core clock is 909 ps at SS, and each side of a tile
# port gets half of the 881 ps left after 28 ps of uncertainty (Kenema-GRE
# specification, Speed grades).
set core_period 909
set tile_port_budget 440
