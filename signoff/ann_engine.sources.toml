# Written by signoff/bump_sources.py from build/pnr/final.def; do not edit.
# Die 208.01 x 140.40 um, bumps at 50 um pitch per rail, 16 um footprints on M9.
[power.sources]
VDD = [
  ["M9", 29.004, 20.200],
  ["M9", 79.004, 20.200],
  ["M9", 129.004, 20.200],
  ["M9", 179.004, 20.200],
  ["M9", 29.004, 70.200],
  ["M9", 79.004, 70.200],
  ["M9", 129.004, 70.200],
  ["M9", 179.004, 70.200],
  ["M9", 29.004, 120.200],
  ["M9", 79.004, 120.200],
  ["M9", 129.004, 120.200],
  ["M9", 179.004, 120.200],
]
VSS = [
  ["M9", 29.004, 45.200],
  ["M9", 79.004, 45.200],
  ["M9", 129.004, 45.200],
  ["M9", 179.004, 45.200],
  ["M9", 29.004, 95.200],
  ["M9", 79.004, 95.200],
  ["M9", 129.004, 95.200],
  ["M9", 179.004, 95.200],
]
