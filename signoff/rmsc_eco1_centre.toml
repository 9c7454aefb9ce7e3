# Power and IR drop of release 1.1 fed at the centre of each SoC pad, for comparison with the
# pad footprint of signoff/rmsc_eco1.toml; run with --only power,ir

include = ["signoff/rmsc.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_shadow.toml", "signoff/rmsc_bumps_centre.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/rmsc.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"
