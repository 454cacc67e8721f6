# Kenema-GRE top at the 1.06 GHz speed grade, its power over the group phase
# of the workload alone: the window from the bench's start of the groups to
# its end, otherwise the configuration of kgre_top.toml
include = ["signoff/kgre_top.toml"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
