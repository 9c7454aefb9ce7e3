# Power and IR drop of release 1.2 fed at the centre of each SoC pad, for comparison with the
# pad footprint of signoff/rmsc_eco2.toml; run with --only power,ir

include = ["signoff/rmsc.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_shadow.toml", "signoff/rmsc_bumps_centre.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/rmsc.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"
