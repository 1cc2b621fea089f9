# Written by scripts/power_sources.tcl from the final database.
[power]
sources.VDD = [
  ["M9", 27.880, 17.000],
  ["M9", 27.880, 21.000],
  ["M9", 27.880, 25.000],
  ["M9", 27.880, 29.000],
  ["M9", 27.880, 33.000],
  ["M9", 71.080, 17.000],
  ["M9", 71.080, 21.000],
  ["M9", 71.080, 25.000],
  ["M9", 71.080, 29.000],
  ["M9", 71.080, 33.000],
  ["M9", 114.280, 17.000],
  ["M9", 114.280, 21.000],
  ["M9", 114.280, 25.000],
  ["M9", 114.280, 29.000],
  ["M9", 114.280, 33.000],
  ["M9", 179.080, 17.000],
  ["M9", 179.080, 21.000],
  ["M9", 179.080, 25.000],
  ["M9", 179.080, 29.000],
  ["M9", 179.080, 33.000],
  ["M9", 222.280, 17.000],
  ["M9", 222.280, 21.000],
  ["M9", 222.280, 25.000],
  ["M9", 222.280, 29.000],
  ["M9", 222.280, 33.000],
  ["M9", 27.880, 67.000],
  ["M9", 27.880, 71.000],
  ["M9", 27.880, 75.000],
  ["M9", 27.880, 79.000],
  ["M9", 27.880, 83.000],
  ["M9", 71.080, 67.000],
  ["M9", 71.080, 71.000],
  ["M9", 71.080, 75.000],
  ["M9", 71.080, 79.000],
  ["M9", 71.080, 83.000],
  ["M9", 114.280, 67.000],
  ["M9", 114.280, 71.000],
  ["M9", 114.280, 75.000],
  ["M9", 114.280, 79.000],
  ["M9", 114.280, 83.000],
  ["M9", 179.080, 67.000],
  ["M9", 179.080, 71.000],
  ["M9", 179.080, 75.000],
  ["M9", 179.080, 79.000],
  ["M9", 179.080, 83.000],
  ["M9", 222.280, 67.000],
  ["M9", 222.280, 71.000],
  ["M9", 222.280, 75.000],
  ["M9", 222.280, 79.000],
  ["M9", 222.280, 83.000],
  ["M9", 27.880, 117.000],
  ["M9", 27.880, 121.000],
  ["M9", 27.880, 125.000],
  ["M9", 27.880, 129.000],
  ["M9", 27.880, 133.000],
  ["M9", 71.080, 117.000],
  ["M9", 71.080, 121.000],
  ["M9", 71.080, 125.000],
  ["M9", 71.080, 129.000],
  ["M9", 71.080, 133.000],
  ["M9", 114.280, 117.000],
  ["M9", 114.280, 121.000],
  ["M9", 114.280, 125.000],
  ["M9", 114.280, 129.000],
  ["M9", 114.280, 133.000],
  ["M9", 179.080, 117.000],
  ["M9", 179.080, 121.000],
  ["M9", 179.080, 125.000],
  ["M9", 179.080, 129.000],
  ["M9", 179.080, 133.000],
  ["M9", 222.280, 117.000],
  ["M9", 222.280, 121.000],
  ["M9", 222.280, 125.000],
  ["M9", 222.280, 129.000],
  ["M9", 222.280, 133.000],
  ["M9", 27.880, 167.000],
  ["M9", 27.880, 171.000],
  ["M9", 27.880, 175.000],
  ["M9", 27.880, 179.000],
  ["M9", 27.880, 183.000],
  ["M9", 71.080, 167.000],
  ["M9", 71.080, 171.000],
  ["M9", 71.080, 175.000],
  ["M9", 71.080, 179.000],
  ["M9", 71.080, 183.000],
  ["M9", 114.280, 167.000],
  ["M9", 114.280, 171.000],
  ["M9", 114.280, 175.000],
  ["M9", 114.280, 179.000],
  ["M9", 114.280, 183.000],
  ["M9", 179.080, 167.000],
  ["M9", 179.080, 171.000],
  ["M9", 179.080, 175.000],
  ["M9", 179.080, 179.000],
  ["M9", 179.080, 183.000],
  ["M9", 222.280, 167.000],
  ["M9", 222.280, 171.000],
  ["M9", 222.280, 175.000],
  ["M9", 222.280, 179.000],
  ["M9", 222.280, 183.000],
  ["M9", 27.880, 217.000],
  ["M9", 27.880, 221.000],
  ["M9", 27.880, 225.000],
  ["M9", 27.880, 229.000],
  ["M9", 27.880, 233.000],
  ["M9", 71.080, 217.000],
  ["M9", 71.080, 221.000],
  ["M9", 71.080, 225.000],
  ["M9", 71.080, 229.000],
  ["M9", 71.080, 233.000],
  ["M9", 114.280, 217.000],
  ["M9", 114.280, 221.000],
  ["M9", 114.280, 225.000],
  ["M9", 114.280, 229.000],
  ["M9", 114.280, 233.000],
  ["M9", 179.080, 217.000],
  ["M9", 179.080, 221.000],
  ["M9", 179.080, 225.000],
  ["M9", 179.080, 229.000],
  ["M9", 179.080, 233.000],
  ["M9", 222.280, 217.000],
  ["M9", 222.280, 221.000],
  ["M9", 222.280, 225.000],
  ["M9", 222.280, 229.000],
  ["M9", 222.280, 233.000],
  ["M9", 27.880, 267.000],
  ["M9", 27.880, 271.000],
  ["M9", 27.880, 275.000],
  ["M9", 27.880, 279.000],
  ["M9", 27.880, 283.000],
  ["M9", 71.080, 267.000],
  ["M9", 71.080, 271.000],
  ["M9", 71.080, 275.000],
  ["M9", 71.080, 279.000],
  ["M9", 71.080, 283.000],
  ["M9", 114.280, 267.000],
  ["M9", 114.280, 271.000],
  ["M9", 114.280, 275.000],
  ["M9", 114.280, 279.000],
  ["M9", 114.280, 283.000],
  ["M9", 179.080, 267.000],
  ["M9", 179.080, 271.000],
  ["M9", 179.080, 275.000],
  ["M9", 179.080, 279.000],
  ["M9", 179.080, 283.000],
  ["M9", 222.280, 267.000],
  ["M9", 222.280, 271.000],
  ["M9", 222.280, 275.000],
  ["M9", 222.280, 279.000],
  ["M9", 222.280, 283.000],
]
sources.VSS = [
  ["M9", 46.280, 42.000],
  ["M9", 46.280, 46.000],
  ["M9", 46.280, 50.000],
  ["M9", 46.280, 54.000],
  ["M9", 46.280, 58.000],
  ["M9", 89.480, 42.000],
  ["M9", 89.480, 46.000],
  ["M9", 89.480, 50.000],
  ["M9", 89.480, 54.000],
  ["M9", 89.480, 58.000],
  ["M9", 154.280, 42.000],
  ["M9", 154.280, 46.000],
  ["M9", 154.280, 50.000],
  ["M9", 154.280, 54.000],
  ["M9", 154.280, 58.000],
  ["M9", 197.480, 42.000],
  ["M9", 197.480, 46.000],
  ["M9", 197.480, 50.000],
  ["M9", 197.480, 54.000],
  ["M9", 197.480, 58.000],
  ["M9", 46.280, 92.000],
  ["M9", 46.280, 96.000],
  ["M9", 46.280, 100.000],
  ["M9", 46.280, 104.000],
  ["M9", 46.280, 108.000],
  ["M9", 89.480, 92.000],
  ["M9", 89.480, 96.000],
  ["M9", 89.480, 100.000],
  ["M9", 89.480, 104.000],
  ["M9", 89.480, 108.000],
  ["M9", 154.280, 92.000],
  ["M9", 154.280, 96.000],
  ["M9", 154.280, 100.000],
  ["M9", 154.280, 104.000],
  ["M9", 154.280, 108.000],
  ["M9", 197.480, 92.000],
  ["M9", 197.480, 96.000],
  ["M9", 197.480, 100.000],
  ["M9", 197.480, 104.000],
  ["M9", 197.480, 108.000],
  ["M9", 46.280, 142.000],
  ["M9", 46.280, 146.000],
  ["M9", 46.280, 150.000],
  ["M9", 46.280, 154.000],
  ["M9", 46.280, 158.000],
  ["M9", 89.480, 142.000],
  ["M9", 89.480, 146.000],
  ["M9", 89.480, 150.000],
  ["M9", 89.480, 154.000],
  ["M9", 89.480, 158.000],
  ["M9", 154.280, 142.000],
  ["M9", 154.280, 146.000],
  ["M9", 154.280, 150.000],
  ["M9", 154.280, 154.000],
  ["M9", 154.280, 158.000],
  ["M9", 197.480, 142.000],
  ["M9", 197.480, 146.000],
  ["M9", 197.480, 150.000],
  ["M9", 197.480, 154.000],
  ["M9", 197.480, 158.000],
  ["M9", 46.280, 192.000],
  ["M9", 46.280, 196.000],
  ["M9", 46.280, 200.000],
  ["M9", 46.280, 204.000],
  ["M9", 46.280, 208.000],
  ["M9", 89.480, 192.000],
  ["M9", 89.480, 196.000],
  ["M9", 89.480, 200.000],
  ["M9", 89.480, 204.000],
  ["M9", 89.480, 208.000],
  ["M9", 154.280, 192.000],
  ["M9", 154.280, 196.000],
  ["M9", 154.280, 200.000],
  ["M9", 154.280, 204.000],
  ["M9", 154.280, 208.000],
  ["M9", 197.480, 192.000],
  ["M9", 197.480, 196.000],
  ["M9", 197.480, 200.000],
  ["M9", 197.480, 204.000],
  ["M9", 197.480, 208.000],
  ["M9", 46.280, 242.000],
  ["M9", 46.280, 246.000],
  ["M9", 46.280, 250.000],
  ["M9", 46.280, 254.000],
  ["M9", 46.280, 258.000],
  ["M9", 89.480, 242.000],
  ["M9", 89.480, 246.000],
  ["M9", 89.480, 250.000],
  ["M9", 89.480, 254.000],
  ["M9", 89.480, 258.000],
  ["M9", 154.280, 242.000],
  ["M9", 154.280, 246.000],
  ["M9", 154.280, 250.000],
  ["M9", 154.280, 254.000],
  ["M9", 154.280, 258.000],
  ["M9", 197.480, 242.000],
  ["M9", 197.480, 246.000],
  ["M9", 197.480, 250.000],
  ["M9", 197.480, 254.000],
  ["M9", 197.480, 258.000],
]
