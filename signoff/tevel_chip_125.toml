include = ["signoff/tevel_chip_125.limits.toml", "signoff/implementation.toml"]
