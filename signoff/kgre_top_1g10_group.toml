# Kenema-GRE top at the 1.10 GHz speed grade, its power over the group phase
# of the workload alone, otherwise the configuration of kgre_top_1g10.toml
include = ["signoff/kgre_top_1g10.toml"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
