include = ["signoff/tevel_chip.limits.toml", "signoff/implementation.toml"]
