# LATE CHANGE BUDGETS
# The top's next floorplan gives the tau bus 491 ps (55% of the period) and the tower inputs 428 ps
# (48%). The first entry that matches a port binds, so this file comes ahead of the base limits.
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 0.428]

[[timing.port]]
name = ["tau_*"]
modes = ["func"]
output_ns = [0.0, 0.491]
