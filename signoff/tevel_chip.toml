include = ["signoff/tevel_chip.limits.toml", "signoff/implementation.toml"]

# POWER
# The whole workload run, context loading included.
[power]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+15"
mode = "func"
