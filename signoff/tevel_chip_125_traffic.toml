include = ["signoff/tevel_chip_125.limits.toml", "signoff/implementation.toml"]

# POWER
# The traffic interval of the workload run, from the fifth packet sent to the
# last, in which 1,200-byte packets of eight streams follow back to back. Its
# activity gives the functional IR case (make power-traffic).
[power]
workload = "test=workload,verilator+rand+reset+2,verilator+seed+15"
mode = "func"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"
