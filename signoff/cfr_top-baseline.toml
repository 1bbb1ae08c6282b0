include = "signoff/cfr_top-eco1.toml"

# Power of release 1.1 in the workload window, where samples flow. Sign-off counts each partition with the power of
# its whole run, so make power writes a configuration that includes this one and sets each partition's power in
# power.macro_mw.cfr_stage from the partition's windowed run.

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
