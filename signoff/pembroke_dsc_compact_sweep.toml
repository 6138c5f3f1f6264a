# The derivative's peak draw: sign-off's power and drop over sweep B of the workload run, where
# every memory port is clocked in each cycle (cycles 9,661 to 10,185 of the run, read from the
# sequencer's state in the simulator). Only power and ir are run on it, as in
# make DERIVATIVE=compact check-current CURRENT_CONFIG=signoff/pembroke_dsc_compact_sweep.toml
include = "signoff/pembroke_dsc_compact.toml"

[power]
from_ns = 123860
to_ns = 130578
