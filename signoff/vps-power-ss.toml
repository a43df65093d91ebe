include = "signoff/vps.toml"
name = "vps-power-ss"
[power]
corner = "SS"
