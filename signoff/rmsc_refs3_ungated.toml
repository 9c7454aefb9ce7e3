# Power of rmsc_refs3 without register clock gating, for comparison only: release 1.2's RTL at three
# references on the outline and flow of rmsc_refs3 (make refs3-ungated-power)

include = ["signoff/rmsc_refs3.limits.toml", "signoff/rmsc_common.toml", "signoff/rmsc_shadow.toml", "signoff/rmsc_refs3_bumps.toml"]
design = "build/refs3-ungated/src/design.json"

[files]
synth = "build/refs3-ungated/synth/rmsc.v"
def = "build/refs3-ungated/pnr/final.def"
gds = "build/refs3-ungated/pnr/final.gds"
