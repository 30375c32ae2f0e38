# Written by signoff/bump_sources.py from build/pnr/final.def; do not edit.
# Die 208.17 x 140.40 um, bumps at 50 um pitch per rail, 16 um footprints on M9.
[power.sources]
VDD = [
  ["M9", 14.660, 12.200],
  ["M9", 14.660, 20.200],
  ["M9", 14.660, 28.200],
  ["M9", 64.660, 12.200],
  ["M9", 64.660, 20.200],
  ["M9", 64.660, 28.200],
  ["M9", 114.660, 12.200],
  ["M9", 114.660, 20.200],
  ["M9", 114.660, 28.200],
  ["M9", 164.660, 12.200],
  ["M9", 164.660, 20.200],
  ["M9", 164.660, 28.200],
  ["M9", 14.660, 62.200],
  ["M9", 14.660, 70.200],
  ["M9", 14.660, 78.200],
  ["M9", 64.660, 62.200],
  ["M9", 64.660, 70.200],
  ["M9", 64.660, 78.200],
  ["M9", 114.660, 62.200],
  ["M9", 114.660, 70.200],
  ["M9", 114.660, 78.200],
  ["M9", 164.660, 62.200],
  ["M9", 164.660, 70.200],
  ["M9", 164.660, 78.200],
  ["M9", 14.660, 112.200],
  ["M9", 14.660, 120.200],
  ["M9", 14.660, 128.200],
  ["M9", 64.660, 112.200],
  ["M9", 64.660, 120.200],
  ["M9", 64.660, 128.200],
  ["M9", 114.660, 112.200],
  ["M9", 114.660, 120.200],
  ["M9", 114.660, 128.200],
  ["M9", 164.660, 112.200],
  ["M9", 164.660, 120.200],
  ["M9", 164.660, 128.200],
]
VSS = [
  ["M9", 39.660, 37.200],
  ["M9", 39.660, 45.200],
  ["M9", 39.660, 53.200],
  ["M9", 89.660, 37.200],
  ["M9", 89.660, 45.200],
  ["M9", 89.660, 53.200],
  ["M9", 139.660, 37.200],
  ["M9", 139.660, 45.200],
  ["M9", 139.660, 53.200],
  ["M9", 189.660, 37.200],
  ["M9", 189.660, 45.200],
  ["M9", 189.660, 53.200],
  ["M9", 39.660, 87.200],
  ["M9", 39.660, 95.200],
  ["M9", 39.660, 103.200],
  ["M9", 89.660, 87.200],
  ["M9", 89.660, 95.200],
  ["M9", 89.660, 103.200],
  ["M9", 139.660, 87.200],
  ["M9", 139.660, 95.200],
  ["M9", 139.660, 103.200],
  ["M9", 189.660, 87.200],
  ["M9", 189.660, 95.200],
  ["M9", 189.660, 103.200],
]
