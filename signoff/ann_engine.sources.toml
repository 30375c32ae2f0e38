# Written by signoff/bump_sources.py from the planned die, to be regenerated from the floorplan's DEF; do not edit.
# Die 195.00 x 133.00 um, bumps at 50 um pitch per rail, 16 um footprints on M9.
[power.sources]
VDD = [
  ["M9", 22.500, 16.500],
  ["M9", 72.500, 16.500],
  ["M9", 122.500, 16.500],
  ["M9", 172.500, 16.500],
  ["M9", 22.500, 66.500],
  ["M9", 72.500, 66.500],
  ["M9", 122.500, 66.500],
  ["M9", 172.500, 66.500],
  ["M9", 22.500, 116.500],
  ["M9", 72.500, 116.500],
  ["M9", 122.500, 116.500],
  ["M9", 172.500, 116.500],
]
VSS = [
  ["M9", 22.500, 41.500],
  ["M9", 72.500, 41.500],
  ["M9", 122.500, 41.500],
  ["M9", 172.500, 41.500],
  ["M9", 22.500, 91.500],
  ["M9", 72.500, 91.500],
  ["M9", 122.500, 91.500],
  ["M9", 172.500, 91.500],
]
