include = "signoff/lmf.toml"

[power]
corner = "SS"
