# IR feed points for the pad-centre comparison: one point on each M9 strap at the centre of each
# 16 um pad of the SoC bump array, as in run b12
[power]
# written by scripts/bump_sources.py --centre from the routed DEF (214.704 x 134.190 um die)
# VDD: 12 bumps, 30 points at the pads' centres
sources.VDD = [["M9", 30.660, 25.000], ["M9", 24.660, 25.000], ["M9", 18.660, 25.000], ["M9", 78.660, 25.000], ["M9", 72.660, 25.000], ["M9", 126.660, 25.000], ["M9", 120.660, 25.000], ["M9", 180.660, 25.000], ["M9", 174.660, 25.000], ["M9", 168.660, 25.000], ["M9", 30.660, 75.000], ["M9", 24.660, 75.000], ["M9", 18.660, 75.000], ["M9", 78.660, 75.000], ["M9", 72.660, 75.000], ["M9", 126.660, 75.000], ["M9", 120.660, 75.000], ["M9", 180.660, 75.000], ["M9", 174.660, 75.000], ["M9", 168.660, 75.000], ["M9", 30.660, 125.000], ["M9", 24.660, 125.000], ["M9", 18.660, 125.000], ["M9", 78.660, 125.000], ["M9", 72.660, 125.000], ["M9", 126.660, 125.000], ["M9", 120.660, 125.000], ["M9", 180.660, 125.000], ["M9", 174.660, 125.000], ["M9", 168.660, 125.000]]
# VSS: 12 bumps, 27 points at the pads' centres
sources.VSS = [["M9", 51.660, 25.000], ["M9", 45.660, 25.000], ["M9", 105.660, 25.000], ["M9", 99.660, 25.000], ["M9", 93.660, 25.000], ["M9", 153.660, 25.000], ["M9", 147.660, 25.000], ["M9", 201.660, 25.000], ["M9", 195.660, 25.000], ["M9", 51.660, 75.000], ["M9", 45.660, 75.000], ["M9", 105.660, 75.000], ["M9", 99.660, 75.000], ["M9", 93.660, 75.000], ["M9", 153.660, 75.000], ["M9", 147.660, 75.000], ["M9", 201.660, 75.000], ["M9", 195.660, 75.000], ["M9", 51.660, 125.000], ["M9", 45.660, 125.000], ["M9", 105.660, 125.000], ["M9", 99.660, 125.000], ["M9", 93.660, 125.000], ["M9", 153.660, 125.000], ["M9", 147.660, 125.000], ["M9", 201.660, 125.000], ["M9", 195.660, 125.000]]
