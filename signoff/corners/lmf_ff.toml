include = "signoff/lmf.toml"

[power]
corner = "FF"
