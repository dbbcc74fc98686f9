# POWER STUDY, not a release bar
# The base layout's power and IR drop over the bench's dense events (the overflow run: two full
# rows and six events of 45 to 70% occupancy, back to back at 156 cycles), over that run's own
# event window. It bounds the workload's stream figure. Only the power and ir checks are run, so
# the goals of the base configuration are not judged here.
include = ["signoff/tau.toml"]
name = "tau-dense"

[power]
workload = "test=overflow"
