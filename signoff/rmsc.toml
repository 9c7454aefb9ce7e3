# Sign-off of rmsc, the flat top level

include = ["signoff/rmsc.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_shadow.toml", "signoff/rmsc_bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/rmsc.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
