include = ["signoff/tevel_chip_125.limits.toml", "signoff/implementation.toml"]

# POWER
# The whole workload run, context loading included, on which release 2.1's
# target was set.
[power]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+15"
mode = "func"

# Release 2.1's target: the workload power at 125 MHz at most 62.0 mW, against
# 82.0 mW for release 2.0.
[[goal]]
figure = "power_mw"
max = 62.0
