# Power over the whole workload run, the figure that releases before 1.2 were signed off with; run
# with --only power (make power-whole-run). The release's own sign-off is signoff/hinterland_lwr.toml.
include = ["signoff/hinterland_lwr.limits.toml", "signoff/power_sources.toml", "signoff/hinterland_lwr_block.toml"]
