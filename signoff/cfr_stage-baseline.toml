include = "signoff/cfr_stage-eco1.toml"

# Power of release 1.1 in the workload window, where samples flow

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
