include = "signoff/lmf_6400.toml"

[power]
corner = "FF"
