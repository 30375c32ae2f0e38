# Written by signoff/bump_sources.py from build/pnr/final.def; do not edit.
# Die 208.17 x 140.40 um, bumps at 50 um pitch per rail, 16 um footprints on M9.
[power.sources]
VDD = [
  ["M9", 36.160, 12.200],
  ["M9", 36.160, 20.200],
  ["M9", 36.160, 28.200],
  ["M9", 28.160, 12.200],
  ["M9", 28.160, 20.200],
  ["M9", 28.160, 28.200],
  ["M9", 84.160, 12.200],
  ["M9", 84.160, 20.200],
  ["M9", 84.160, 28.200],
  ["M9", 76.160, 12.200],
  ["M9", 76.160, 20.200],
  ["M9", 76.160, 28.200],
  ["M9", 132.160, 12.200],
  ["M9", 132.160, 20.200],
  ["M9", 132.160, 28.200],
  ["M9", 124.160, 12.200],
  ["M9", 124.160, 20.200],
  ["M9", 124.160, 28.200],
  ["M9", 180.160, 12.200],
  ["M9", 180.160, 20.200],
  ["M9", 180.160, 28.200],
  ["M9", 172.160, 12.200],
  ["M9", 172.160, 20.200],
  ["M9", 172.160, 28.200],
  ["M9", 36.160, 62.200],
  ["M9", 36.160, 70.200],
  ["M9", 36.160, 78.200],
  ["M9", 28.160, 62.200],
  ["M9", 28.160, 70.200],
  ["M9", 28.160, 78.200],
  ["M9", 84.160, 62.200],
  ["M9", 84.160, 70.200],
  ["M9", 84.160, 78.200],
  ["M9", 76.160, 62.200],
  ["M9", 76.160, 70.200],
  ["M9", 76.160, 78.200],
  ["M9", 132.160, 62.200],
  ["M9", 132.160, 70.200],
  ["M9", 132.160, 78.200],
  ["M9", 124.160, 62.200],
  ["M9", 124.160, 70.200],
  ["M9", 124.160, 78.200],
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
  ["M9", 84.160, 112.200],
  ["M9", 84.160, 120.200],
  ["M9", 84.160, 128.200],
  ["M9", 76.160, 112.200],
  ["M9", 76.160, 120.200],
  ["M9", 76.160, 128.200],
  ["M9", 132.160, 112.200],
  ["M9", 132.160, 120.200],
  ["M9", 132.160, 128.200],
  ["M9", 124.160, 112.200],
  ["M9", 124.160, 120.200],
  ["M9", 124.160, 128.200],
  ["M9", 180.160, 112.200],
  ["M9", 180.160, 120.200],
  ["M9", 180.160, 128.200],
  ["M9", 172.160, 112.200],
  ["M9", 172.160, 120.200],
  ["M9", 172.160, 128.200],
]
VSS = [
  ["M9", 32.160, 37.200],
  ["M9", 32.160, 45.200],
  ["M9", 32.160, 53.200],
  ["M9", 24.160, 37.200],
  ["M9", 24.160, 45.200],
  ["M9", 24.160, 53.200],
  ["M9", 80.160, 37.200],
  ["M9", 80.160, 45.200],
  ["M9", 80.160, 53.200],
  ["M9", 72.160, 37.200],
  ["M9", 72.160, 45.200],
  ["M9", 72.160, 53.200],
  ["M9", 136.160, 37.200],
  ["M9", 136.160, 45.200],
  ["M9", 136.160, 53.200],
  ["M9", 128.160, 37.200],
  ["M9", 128.160, 45.200],
  ["M9", 128.160, 53.200],
  ["M9", 184.160, 37.200],
  ["M9", 184.160, 45.200],
  ["M9", 184.160, 53.200],
  ["M9", 176.160, 37.200],
  ["M9", 176.160, 45.200],
  ["M9", 176.160, 53.200],
  ["M9", 32.160, 87.200],
  ["M9", 32.160, 95.200],
  ["M9", 32.160, 103.200],
  ["M9", 24.160, 87.200],
  ["M9", 24.160, 95.200],
  ["M9", 24.160, 103.200],
  ["M9", 80.160, 87.200],
  ["M9", 80.160, 95.200],
  ["M9", 80.160, 103.200],
  ["M9", 72.160, 87.200],
  ["M9", 72.160, 95.200],
  ["M9", 72.160, 103.200],
  ["M9", 136.160, 87.200],
  ["M9", 136.160, 95.200],
  ["M9", 136.160, 103.200],
  ["M9", 128.160, 87.200],
  ["M9", 128.160, 95.200],
  ["M9", 128.160, 103.200],
  ["M9", 184.160, 87.200],
  ["M9", 184.160, 95.200],
  ["M9", 184.160, 103.200],
  ["M9", 176.160, 87.200],
  ["M9", 176.160, 95.200],
  ["M9", 176.160, 103.200],
]
