# Written by signoff/bump_sources.py from build/lp/build/final/final.def; do not edit.
# Die 208.17 x 140.40 um, one bump array at 50 um pitch with VDD and VSS in a checkerboard, 16 um footprints on M9.
[power.sources]
VDD = [
  ["M9", 36.160, 12.200],
  ["M9", 36.160, 20.200],
  ["M9", 36.160, 28.200],
  ["M9", 28.160, 12.200],
  ["M9", 28.160, 20.200],
  ["M9", 28.160, 28.200],
  ["M9", 132.160, 12.200],
  ["M9", 132.160, 20.200],
  ["M9", 132.160, 28.200],
  ["M9", 124.160, 12.200],
  ["M9", 124.160, 20.200],
  ["M9", 124.160, 28.200],
  ["M9", 84.160, 62.200],
  ["M9", 84.160, 70.200],
  ["M9", 84.160, 78.200],
  ["M9", 76.160, 62.200],
  ["M9", 76.160, 70.200],
  ["M9", 76.160, 78.200],
  ["M9", 180.160, 62.200],
  ["M9", 180.160, 70.200],
  ["M9", 180.160, 78.200],
  ["M9", 172.160, 62.200],
  ["M9", 172.160, 70.200],
  ["M9", 172.160, 78.200],
  ["M9", 36.160, 112.200],
  ["M9", 36.160, 120.200],
  ["M9", 36.160, 128.200],
  ["M9", 28.160, 112.200],
  ["M9", 28.160, 120.200],
  ["M9", 28.160, 128.200],
  ["M9", 132.160, 112.200],
  ["M9", 132.160, 120.200],
  ["M9", 132.160, 128.200],
  ["M9", 124.160, 112.200],
  ["M9", 124.160, 120.200],
  ["M9", 124.160, 128.200],
]
VSS = [
  ["M9", 80.160, 12.200],
  ["M9", 80.160, 20.200],
  ["M9", 80.160, 28.200],
  ["M9", 72.160, 12.200],
  ["M9", 72.160, 20.200],
  ["M9", 72.160, 28.200],
  ["M9", 184.160, 12.200],
  ["M9", 184.160, 20.200],
  ["M9", 184.160, 28.200],
  ["M9", 176.160, 12.200],
  ["M9", 176.160, 20.200],
  ["M9", 176.160, 28.200],
  ["M9", 32.160, 62.200],
  ["M9", 32.160, 70.200],
  ["M9", 32.160, 78.200],
  ["M9", 24.160, 62.200],
  ["M9", 24.160, 70.200],
  ["M9", 24.160, 78.200],
  ["M9", 136.160, 62.200],
  ["M9", 136.160, 70.200],
  ["M9", 136.160, 78.200],
  ["M9", 128.160, 62.200],
  ["M9", 128.160, 70.200],
  ["M9", 128.160, 78.200],
  ["M9", 80.160, 112.200],
  ["M9", 80.160, 120.200],
  ["M9", 80.160, 128.200],
  ["M9", 72.160, 112.200],
  ["M9", 72.160, 120.200],
  ["M9", 72.160, 128.200],
  ["M9", 184.160, 112.200],
  ["M9", 184.160, 120.200],
  ["M9", 184.160, 128.200],
  ["M9", 176.160, 112.200],
  ["M9", 176.160, 120.200],
  ["M9", 176.160, 128.200],
]
