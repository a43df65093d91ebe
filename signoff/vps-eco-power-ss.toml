include = "signoff/vps-eco.toml"
name = "vps-eco-power-ss"
[power]
corner = "SS"
