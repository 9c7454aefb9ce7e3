# IR feed points: the SoC bump array over the block (one bump per rail every
# 50 um, the M9 straps under each 16 um pad), as the integration notes state
[power]
# written by scripts/bump_sources.py from the routed DEF (242.784 x 151.740 um die)
# VDD: 15 bumps, 288 points tiling the straps under the 16 um pads
sources.VDD = [["M9", 30.660, 18.000], ["M9", 30.660, 20.000], ["M9", 30.660, 22.000], ["M9", 30.660, 24.000], ["M9", 30.660, 26.000], ["M9", 30.660, 28.000], ["M9", 30.660, 30.000], ["M9", 30.660, 32.000], ["M9", 24.660, 18.000], ["M9", 24.660, 20.000], ["M9", 24.660, 22.000], ["M9", 24.660, 24.000], ["M9", 24.660, 26.000], ["M9", 24.660, 28.000], ["M9", 24.660, 30.000], ["M9", 24.660, 32.000], ["M9", 18.660, 18.000], ["M9", 18.660, 20.000], ["M9", 18.660, 22.000], ["M9", 18.660, 24.000], ["M9", 18.660, 26.000], ["M9", 18.660, 28.000], ["M9", 18.660, 30.000], ["M9", 18.660, 32.000], ["M9", 78.660, 18.000], ["M9", 78.660, 20.000], ["M9", 78.660, 22.000], ["M9", 78.660, 24.000], ["M9", 78.660, 26.000], ["M9", 78.660, 28.000], ["M9", 78.660, 30.000], ["M9", 78.660, 32.000], ["M9", 72.660, 18.000], ["M9", 72.660, 20.000], ["M9", 72.660, 22.000], ["M9", 72.660, 24.000], ["M9", 72.660, 26.000], ["M9", 72.660, 28.000], ["M9", 72.660, 30.000], ["M9", 72.660, 32.000], ["M9", 126.660, 18.000], ["M9", 126.660, 20.000], ["M9", 126.660, 22.000], ["M9", 126.660, 24.000], ["M9", 126.660, 26.000], ["M9", 126.660, 28.000], ["M9", 126.660, 30.000], ["M9", 126.660, 32.000], ["M9", 120.660, 18.000], ["M9", 120.660, 20.000], ["M9", 120.660, 22.000], ["M9", 120.660, 24.000], ["M9", 120.660, 26.000], ["M9", 120.660, 28.000], ["M9", 120.660, 30.000], ["M9", 120.660, 32.000], ["M9", 180.660, 18.000], ["M9", 180.660, 20.000], ["M9", 180.660, 22.000], ["M9", 180.660, 24.000], ["M9", 180.660, 26.000], ["M9", 180.660, 28.000], ["M9", 180.660, 30.000], ["M9", 180.660, 32.000], ["M9", 174.660, 18.000], ["M9", 174.660, 20.000], ["M9", 174.660, 22.000], ["M9", 174.660, 24.000], ["M9", 174.660, 26.000], ["M9", 174.660, 28.000], ["M9", 174.660, 30.000], ["M9", 174.660, 32.000], ["M9", 168.660, 18.000], ["M9", 168.660, 20.000], ["M9", 168.660, 22.000], ["M9", 168.660, 24.000], ["M9", 168.660, 26.000], ["M9", 168.660, 28.000], ["M9", 168.660, 30.000], ["M9", 168.660, 32.000], ["M9", 228.660, 18.000], ["M9", 228.660, 20.000], ["M9", 228.660, 22.000], ["M9", 228.660, 24.000], ["M9", 228.660, 26.000], ["M9", 228.660, 28.000], ["M9", 228.660, 30.000], ["M9", 228.660, 32.000], ["M9", 222.660, 18.000], ["M9", 222.660, 20.000], ["M9", 222.660, 22.000], ["M9", 222.660, 24.000], ["M9", 222.660, 26.000], ["M9", 222.660, 28.000], ["M9", 222.660, 30.000], ["M9", 222.660, 32.000], ["M9", 30.660, 68.000], ["M9", 30.660, 70.000], ["M9", 30.660, 72.000], ["M9", 30.660, 74.000], ["M9", 30.660, 76.000], ["M9", 30.660, 78.000], ["M9", 30.660, 80.000], ["M9", 30.660, 82.000], ["M9", 24.660, 68.000], ["M9", 24.660, 70.000], ["M9", 24.660, 72.000], ["M9", 24.660, 74.000], ["M9", 24.660, 76.000], ["M9", 24.660, 78.000], ["M9", 24.660, 80.000], ["M9", 24.660, 82.000], ["M9", 18.660, 68.000], ["M9", 18.660, 70.000], ["M9", 18.660, 72.000], ["M9", 18.660, 74.000], ["M9", 18.660, 76.000], ["M9", 18.660, 78.000], ["M9", 18.660, 80.000], ["M9", 18.660, 82.000], ["M9", 78.660, 68.000], ["M9", 78.660, 70.000], ["M9", 78.660, 72.000], ["M9", 78.660, 74.000], ["M9", 78.660, 76.000], ["M9", 78.660, 78.000], ["M9", 78.660, 80.000], ["M9", 78.660, 82.000], ["M9", 72.660, 68.000], ["M9", 72.660, 70.000], ["M9", 72.660, 72.000], ["M9", 72.660, 74.000], ["M9", 72.660, 76.000], ["M9", 72.660, 78.000], ["M9", 72.660, 80.000], ["M9", 72.660, 82.000], ["M9", 126.660, 68.000], ["M9", 126.660, 70.000], ["M9", 126.660, 72.000], ["M9", 126.660, 74.000], ["M9", 126.660, 76.000], ["M9", 126.660, 78.000], ["M9", 126.660, 80.000], ["M9", 126.660, 82.000], ["M9", 120.660, 68.000], ["M9", 120.660, 70.000], ["M9", 120.660, 72.000], ["M9", 120.660, 74.000], ["M9", 120.660, 76.000], ["M9", 120.660, 78.000], ["M9", 120.660, 80.000], ["M9", 120.660, 82.000], ["M9", 180.660, 68.000], ["M9", 180.660, 70.000], ["M9", 180.660, 72.000], ["M9", 180.660, 74.000], ["M9", 180.660, 76.000], ["M9", 180.660, 78.000], ["M9", 180.660, 80.000], ["M9", 180.660, 82.000], ["M9", 174.660, 68.000], ["M9", 174.660, 70.000], ["M9", 174.660, 72.000], ["M9", 174.660, 74.000], ["M9", 174.660, 76.000], ["M9", 174.660, 78.000], ["M9", 174.660, 80.000], ["M9", 174.660, 82.000], ["M9", 168.660, 68.000], ["M9", 168.660, 70.000], ["M9", 168.660, 72.000], ["M9", 168.660, 74.000], ["M9", 168.660, 76.000], ["M9", 168.660, 78.000], ["M9", 168.660, 80.000], ["M9", 168.660, 82.000], ["M9", 228.660, 68.000], ["M9", 228.660, 70.000], ["M9", 228.660, 72.000], ["M9", 228.660, 74.000], ["M9", 228.660, 76.000], ["M9", 228.660, 78.000], ["M9", 228.660, 80.000], ["M9", 228.660, 82.000], ["M9", 222.660, 68.000], ["M9", 222.660, 70.000], ["M9", 222.660, 72.000], ["M9", 222.660, 74.000], ["M9", 222.660, 76.000], ["M9", 222.660, 78.000], ["M9", 222.660, 80.000], ["M9", 222.660, 82.000], ["M9", 30.660, 118.000], ["M9", 30.660, 120.000], ["M9", 30.660, 122.000], ["M9", 30.660, 124.000], ["M9", 30.660, 126.000], ["M9", 30.660, 128.000], ["M9", 30.660, 130.000], ["M9", 30.660, 132.000], ["M9", 24.660, 118.000], ["M9", 24.660, 120.000], ["M9", 24.660, 122.000], ["M9", 24.660, 124.000], ["M9", 24.660, 126.000], ["M9", 24.660, 128.000], ["M9", 24.660, 130.000], ["M9", 24.660, 132.000], ["M9", 18.660, 118.000], ["M9", 18.660, 120.000], ["M9", 18.660, 122.000], ["M9", 18.660, 124.000], ["M9", 18.660, 126.000], ["M9", 18.660, 128.000], ["M9", 18.660, 130.000], ["M9", 18.660, 132.000], ["M9", 78.660, 118.000], ["M9", 78.660, 120.000], ["M9", 78.660, 122.000], ["M9", 78.660, 124.000], ["M9", 78.660, 126.000], ["M9", 78.660, 128.000], ["M9", 78.660, 130.000], ["M9", 78.660, 132.000], ["M9", 72.660, 118.000], ["M9", 72.660, 120.000], ["M9", 72.660, 122.000], ["M9", 72.660, 124.000], ["M9", 72.660, 126.000], ["M9", 72.660, 128.000], ["M9", 72.660, 130.000], ["M9", 72.660, 132.000], ["M9", 126.660, 118.000], ["M9", 126.660, 120.000], ["M9", 126.660, 122.000], ["M9", 126.660, 124.000], ["M9", 126.660, 126.000], ["M9", 126.660, 128.000], ["M9", 126.660, 130.000], ["M9", 126.660, 132.000], ["M9", 120.660, 118.000], ["M9", 120.660, 120.000], ["M9", 120.660, 122.000], ["M9", 120.660, 124.000], ["M9", 120.660, 126.000], ["M9", 120.660, 128.000], ["M9", 120.660, 130.000], ["M9", 120.660, 132.000], ["M9", 180.660, 118.000], ["M9", 180.660, 120.000], ["M9", 180.660, 122.000], ["M9", 180.660, 124.000], ["M9", 180.660, 126.000], ["M9", 180.660, 128.000], ["M9", 180.660, 130.000], ["M9", 180.660, 132.000], ["M9", 174.660, 118.000], ["M9", 174.660, 120.000], ["M9", 174.660, 122.000], ["M9", 174.660, 124.000], ["M9", 174.660, 126.000], ["M9", 174.660, 128.000], ["M9", 174.660, 130.000], ["M9", 174.660, 132.000], ["M9", 168.660, 118.000], ["M9", 168.660, 120.000], ["M9", 168.660, 122.000], ["M9", 168.660, 124.000], ["M9", 168.660, 126.000], ["M9", 168.660, 128.000], ["M9", 168.660, 130.000], ["M9", 168.660, 132.000], ["M9", 228.660, 118.000], ["M9", 228.660, 120.000], ["M9", 228.660, 122.000], ["M9", 228.660, 124.000], ["M9", 228.660, 126.000], ["M9", 228.660, 128.000], ["M9", 228.660, 130.000], ["M9", 228.660, 132.000], ["M9", 222.660, 118.000], ["M9", 222.660, 120.000], ["M9", 222.660, 122.000], ["M9", 222.660, 124.000], ["M9", 222.660, 126.000], ["M9", 222.660, 128.000], ["M9", 222.660, 130.000], ["M9", 222.660, 132.000]]
# VSS: 12 bumps, 216 points tiling the straps under the 16 um pads
sources.VSS = [["M9", 51.660, 18.000], ["M9", 51.660, 20.000], ["M9", 51.660, 22.000], ["M9", 51.660, 24.000], ["M9", 51.660, 26.000], ["M9", 51.660, 28.000], ["M9", 51.660, 30.000], ["M9", 51.660, 32.000], ["M9", 45.660, 18.000], ["M9", 45.660, 20.000], ["M9", 45.660, 22.000], ["M9", 45.660, 24.000], ["M9", 45.660, 26.000], ["M9", 45.660, 28.000], ["M9", 45.660, 30.000], ["M9", 45.660, 32.000], ["M9", 105.660, 18.000], ["M9", 105.660, 20.000], ["M9", 105.660, 22.000], ["M9", 105.660, 24.000], ["M9", 105.660, 26.000], ["M9", 105.660, 28.000], ["M9", 105.660, 30.000], ["M9", 105.660, 32.000], ["M9", 99.660, 18.000], ["M9", 99.660, 20.000], ["M9", 99.660, 22.000], ["M9", 99.660, 24.000], ["M9", 99.660, 26.000], ["M9", 99.660, 28.000], ["M9", 99.660, 30.000], ["M9", 99.660, 32.000], ["M9", 93.660, 18.000], ["M9", 93.660, 20.000], ["M9", 93.660, 22.000], ["M9", 93.660, 24.000], ["M9", 93.660, 26.000], ["M9", 93.660, 28.000], ["M9", 93.660, 30.000], ["M9", 93.660, 32.000], ["M9", 153.660, 18.000], ["M9", 153.660, 20.000], ["M9", 153.660, 22.000], ["M9", 153.660, 24.000], ["M9", 153.660, 26.000], ["M9", 153.660, 28.000], ["M9", 153.660, 30.000], ["M9", 153.660, 32.000], ["M9", 147.660, 18.000], ["M9", 147.660, 20.000], ["M9", 147.660, 22.000], ["M9", 147.660, 24.000], ["M9", 147.660, 26.000], ["M9", 147.660, 28.000], ["M9", 147.660, 30.000], ["M9", 147.660, 32.000], ["M9", 201.660, 18.000], ["M9", 201.660, 20.000], ["M9", 201.660, 22.000], ["M9", 201.660, 24.000], ["M9", 201.660, 26.000], ["M9", 201.660, 28.000], ["M9", 201.660, 30.000], ["M9", 201.660, 32.000], ["M9", 195.660, 18.000], ["M9", 195.660, 20.000], ["M9", 195.660, 22.000], ["M9", 195.660, 24.000], ["M9", 195.660, 26.000], ["M9", 195.660, 28.000], ["M9", 195.660, 30.000], ["M9", 195.660, 32.000], ["M9", 51.660, 68.000], ["M9", 51.660, 70.000], ["M9", 51.660, 72.000], ["M9", 51.660, 74.000], ["M9", 51.660, 76.000], ["M9", 51.660, 78.000], ["M9", 51.660, 80.000], ["M9", 51.660, 82.000], ["M9", 45.660, 68.000], ["M9", 45.660, 70.000], ["M9", 45.660, 72.000], ["M9", 45.660, 74.000], ["M9", 45.660, 76.000], ["M9", 45.660, 78.000], ["M9", 45.660, 80.000], ["M9", 45.660, 82.000], ["M9", 105.660, 68.000], ["M9", 105.660, 70.000], ["M9", 105.660, 72.000], ["M9", 105.660, 74.000], ["M9", 105.660, 76.000], ["M9", 105.660, 78.000], ["M9", 105.660, 80.000], ["M9", 105.660, 82.000], ["M9", 99.660, 68.000], ["M9", 99.660, 70.000], ["M9", 99.660, 72.000], ["M9", 99.660, 74.000], ["M9", 99.660, 76.000], ["M9", 99.660, 78.000], ["M9", 99.660, 80.000], ["M9", 99.660, 82.000], ["M9", 93.660, 68.000], ["M9", 93.660, 70.000], ["M9", 93.660, 72.000], ["M9", 93.660, 74.000], ["M9", 93.660, 76.000], ["M9", 93.660, 78.000], ["M9", 93.660, 80.000], ["M9", 93.660, 82.000], ["M9", 153.660, 68.000], ["M9", 153.660, 70.000], ["M9", 153.660, 72.000], ["M9", 153.660, 74.000], ["M9", 153.660, 76.000], ["M9", 153.660, 78.000], ["M9", 153.660, 80.000], ["M9", 153.660, 82.000], ["M9", 147.660, 68.000], ["M9", 147.660, 70.000], ["M9", 147.660, 72.000], ["M9", 147.660, 74.000], ["M9", 147.660, 76.000], ["M9", 147.660, 78.000], ["M9", 147.660, 80.000], ["M9", 147.660, 82.000], ["M9", 201.660, 68.000], ["M9", 201.660, 70.000], ["M9", 201.660, 72.000], ["M9", 201.660, 74.000], ["M9", 201.660, 76.000], ["M9", 201.660, 78.000], ["M9", 201.660, 80.000], ["M9", 201.660, 82.000], ["M9", 195.660, 68.000], ["M9", 195.660, 70.000], ["M9", 195.660, 72.000], ["M9", 195.660, 74.000], ["M9", 195.660, 76.000], ["M9", 195.660, 78.000], ["M9", 195.660, 80.000], ["M9", 195.660, 82.000], ["M9", 51.660, 118.000], ["M9", 51.660, 120.000], ["M9", 51.660, 122.000], ["M9", 51.660, 124.000], ["M9", 51.660, 126.000], ["M9", 51.660, 128.000], ["M9", 51.660, 130.000], ["M9", 51.660, 132.000], ["M9", 45.660, 118.000], ["M9", 45.660, 120.000], ["M9", 45.660, 122.000], ["M9", 45.660, 124.000], ["M9", 45.660, 126.000], ["M9", 45.660, 128.000], ["M9", 45.660, 130.000], ["M9", 45.660, 132.000], ["M9", 105.660, 118.000], ["M9", 105.660, 120.000], ["M9", 105.660, 122.000], ["M9", 105.660, 124.000], ["M9", 105.660, 126.000], ["M9", 105.660, 128.000], ["M9", 105.660, 130.000], ["M9", 105.660, 132.000], ["M9", 99.660, 118.000], ["M9", 99.660, 120.000], ["M9", 99.660, 122.000], ["M9", 99.660, 124.000], ["M9", 99.660, 126.000], ["M9", 99.660, 128.000], ["M9", 99.660, 130.000], ["M9", 99.660, 132.000], ["M9", 93.660, 118.000], ["M9", 93.660, 120.000], ["M9", 93.660, 122.000], ["M9", 93.660, 124.000], ["M9", 93.660, 126.000], ["M9", 93.660, 128.000], ["M9", 93.660, 130.000], ["M9", 93.660, 132.000], ["M9", 153.660, 118.000], ["M9", 153.660, 120.000], ["M9", 153.660, 122.000], ["M9", 153.660, 124.000], ["M9", 153.660, 126.000], ["M9", 153.660, 128.000], ["M9", 153.660, 130.000], ["M9", 153.660, 132.000], ["M9", 147.660, 118.000], ["M9", 147.660, 120.000], ["M9", 147.660, 122.000], ["M9", 147.660, 124.000], ["M9", 147.660, 126.000], ["M9", 147.660, 128.000], ["M9", 147.660, 130.000], ["M9", 147.660, 132.000], ["M9", 201.660, 118.000], ["M9", 201.660, 120.000], ["M9", 201.660, 122.000], ["M9", 201.660, 124.000], ["M9", 201.660, 126.000], ["M9", 201.660, 128.000], ["M9", 201.660, 130.000], ["M9", 201.660, 132.000], ["M9", 195.660, 118.000], ["M9", 195.660, 120.000], ["M9", 195.660, 122.000], ["M9", 195.660, 124.000], ["M9", 195.660, 126.000], ["M9", 195.660, 128.000], ["M9", 195.660, 130.000], ["M9", 195.660, 132.000]]
