# ============================================================================
# hda_top_b0.sources.toml
# Bump feed points, written by flow/top/sources.tcl
# ============================================================================
[power]
sources.VDD = [
  ["M9", 21.160, 8.895],
  ["M9", 17.160, 8.895],
  ["M9", 13.160, 8.895],
  ["M9", 9.160, 8.895],
  ["M9", 21.160, 58.895],
  ["M9", 17.160, 58.895],
  ["M9", 13.160, 58.895],
  ["M9", 9.160, 58.895],
  ["M9", 21.160, 108.895],
  ["M9", 17.160, 108.895],
  ["M9", 13.160, 108.895],
  ["M9", 9.160, 108.895],
  ["M9", 21.160, 158.895],
  ["M9", 17.160, 158.895],
  ["M9", 13.160, 158.895],
  ["M9", 9.160, 158.895],
  ["M9", 21.160, 208.895],
  ["M9", 17.160, 208.895],
  ["M9", 13.160, 208.895],
  ["M9", 9.160, 208.895],
  ["M9", 21.160, 258.895],
  ["M9", 17.160, 258.895],
  ["M9", 13.160, 258.895],
  ["M9", 9.160, 258.895],
  ["M9", 21.160, 308.895],
  ["M9", 17.160, 308.895],
  ["M9", 13.160, 308.895],
  ["M9", 9.160, 308.895],
  ["M9", 71.160, 8.895],
  ["M9", 67.160, 8.895],
  ["M9", 63.160, 8.895],
  ["M9", 59.160, 8.895],
  ["M9", 71.160, 58.895],
  ["M9", 67.160, 58.895],
  ["M9", 63.160, 58.895],
  ["M9", 59.160, 58.895],
  ["M9", 71.160, 108.895],
  ["M9", 67.160, 108.895],
  ["M9", 63.160, 108.895],
  ["M9", 59.160, 108.895],
  ["M9", 71.160, 158.895],
  ["M9", 67.160, 158.895],
  ["M9", 63.160, 158.895],
  ["M9", 59.160, 158.895],
  ["M9", 71.160, 208.895],
  ["M9", 67.160, 208.895],
  ["M9", 63.160, 208.895],
  ["M9", 59.160, 208.895],
  ["M9", 71.160, 258.895],
  ["M9", 67.160, 258.895],
  ["M9", 63.160, 258.895],
  ["M9", 59.160, 258.895],
  ["M9", 71.160, 308.895],
  ["M9", 67.160, 308.895],
  ["M9", 63.160, 308.895],
  ["M9", 59.160, 308.895],
  ["M9", 121.160, 8.895],
  ["M9", 117.160, 8.895],
  ["M9", 113.160, 8.895],
  ["M9", 109.160, 8.895],
  ["M9", 121.160, 58.895],
  ["M9", 117.160, 58.895],
  ["M9", 113.160, 58.895],
  ["M9", 109.160, 58.895],
  ["M9", 121.160, 108.895],
  ["M9", 117.160, 108.895],
  ["M9", 113.160, 108.895],
  ["M9", 109.160, 108.895],
  ["M9", 121.160, 158.895],
  ["M9", 117.160, 158.895],
  ["M9", 113.160, 158.895],
  ["M9", 109.160, 158.895],
  ["M9", 121.160, 208.895],
  ["M9", 117.160, 208.895],
  ["M9", 113.160, 208.895],
  ["M9", 109.160, 208.895],
  ["M9", 121.160, 258.895],
  ["M9", 117.160, 258.895],
  ["M9", 113.160, 258.895],
  ["M9", 109.160, 258.895],
  ["M9", 121.160, 308.895],
  ["M9", 117.160, 308.895],
  ["M9", 113.160, 308.895],
  ["M9", 109.160, 308.895],
  ["M9", 171.160, 8.895],
  ["M9", 167.160, 8.895],
  ["M9", 163.160, 8.895],
  ["M9", 159.160, 8.895],
  ["M9", 171.160, 58.895],
  ["M9", 167.160, 58.895],
  ["M9", 163.160, 58.895],
  ["M9", 159.160, 58.895],
  ["M9", 171.160, 108.895],
  ["M9", 167.160, 108.895],
  ["M9", 163.160, 108.895],
  ["M9", 159.160, 108.895],
  ["M9", 171.160, 158.895],
  ["M9", 167.160, 158.895],
  ["M9", 163.160, 158.895],
  ["M9", 159.160, 158.895],
  ["M9", 171.160, 208.895],
  ["M9", 167.160, 208.895],
  ["M9", 163.160, 208.895],
  ["M9", 159.160, 208.895],
  ["M9", 171.160, 258.895],
  ["M9", 167.160, 258.895],
  ["M9", 163.160, 258.895],
  ["M9", 159.160, 258.895],
  ["M9", 171.160, 308.895],
  ["M9", 167.160, 308.895],
  ["M9", 163.160, 308.895],
  ["M9", 159.160, 308.895],
  ["M9", 221.160, 8.895],
  ["M9", 217.160, 8.895],
  ["M9", 213.160, 8.895],
  ["M9", 209.160, 8.895],
  ["M9", 221.160, 58.895],
  ["M9", 217.160, 58.895],
  ["M9", 213.160, 58.895],
  ["M9", 209.160, 58.895],
  ["M9", 221.160, 108.895],
  ["M9", 217.160, 108.895],
  ["M9", 213.160, 108.895],
  ["M9", 209.160, 108.895],
  ["M9", 221.160, 158.895],
  ["M9", 217.160, 158.895],
  ["M9", 213.160, 158.895],
  ["M9", 209.160, 158.895],
  ["M9", 221.160, 208.895],
  ["M9", 217.160, 208.895],
  ["M9", 213.160, 208.895],
  ["M9", 209.160, 208.895],
  ["M9", 221.160, 258.895],
  ["M9", 217.160, 258.895],
  ["M9", 213.160, 258.895],
  ["M9", 209.160, 258.895],
  ["M9", 221.160, 308.895],
  ["M9", 217.160, 308.895],
  ["M9", 213.160, 308.895],
  ["M9", 209.160, 308.895],
  ["M9", 271.160, 8.895],
  ["M9", 267.160, 8.895],
  ["M9", 263.160, 8.895],
  ["M9", 259.160, 8.895],
  ["M9", 271.160, 58.895],
  ["M9", 267.160, 58.895],
  ["M9", 263.160, 58.895],
  ["M9", 259.160, 58.895],
  ["M9", 271.160, 108.895],
  ["M9", 267.160, 108.895],
  ["M9", 263.160, 108.895],
  ["M9", 259.160, 108.895],
  ["M9", 271.160, 158.895],
  ["M9", 267.160, 158.895],
  ["M9", 263.160, 158.895],
  ["M9", 259.160, 158.895],
  ["M9", 271.160, 208.895],
  ["M9", 267.160, 208.895],
  ["M9", 263.160, 208.895],
  ["M9", 259.160, 208.895],
  ["M9", 271.160, 258.895],
  ["M9", 267.160, 258.895],
  ["M9", 263.160, 258.895],
  ["M9", 259.160, 258.895],
  ["M9", 271.160, 308.895],
  ["M9", 267.160, 308.895],
  ["M9", 263.160, 308.895],
  ["M9", 259.160, 308.895],
  ["M9", 321.160, 8.895],
  ["M9", 317.160, 8.895],
  ["M9", 313.160, 8.895],
  ["M9", 309.160, 8.895],
  ["M9", 321.160, 58.895],
  ["M9", 317.160, 58.895],
  ["M9", 313.160, 58.895],
  ["M9", 309.160, 58.895],
  ["M9", 321.160, 108.895],
  ["M9", 317.160, 108.895],
  ["M9", 313.160, 108.895],
  ["M9", 309.160, 108.895],
  ["M9", 321.160, 158.895],
  ["M9", 317.160, 158.895],
  ["M9", 313.160, 158.895],
  ["M9", 309.160, 158.895],
  ["M9", 321.160, 208.895],
  ["M9", 317.160, 208.895],
  ["M9", 313.160, 208.895],
  ["M9", 309.160, 208.895],
  ["M9", 321.160, 258.895],
  ["M9", 317.160, 258.895],
  ["M9", 313.160, 258.895],
  ["M9", 309.160, 258.895],
  ["M9", 321.160, 308.895],
  ["M9", 317.160, 308.895],
  ["M9", 313.160, 308.895],
  ["M9", 309.160, 308.895],
]
sources.VSS = [
  ["M9", 46.160, 33.895],
  ["M9", 42.160, 33.895],
  ["M9", 38.160, 33.895],
  ["M9", 34.160, 33.895],
  ["M9", 46.160, 83.895],
  ["M9", 42.160, 83.895],
  ["M9", 38.160, 83.895],
  ["M9", 34.160, 83.895],
  ["M9", 46.160, 133.895],
  ["M9", 42.160, 133.895],
  ["M9", 38.160, 133.895],
  ["M9", 34.160, 133.895],
  ["M9", 46.160, 183.895],
  ["M9", 42.160, 183.895],
  ["M9", 38.160, 183.895],
  ["M9", 34.160, 183.895],
  ["M9", 46.160, 233.895],
  ["M9", 42.160, 233.895],
  ["M9", 38.160, 233.895],
  ["M9", 34.160, 233.895],
  ["M9", 46.160, 283.895],
  ["M9", 42.160, 283.895],
  ["M9", 38.160, 283.895],
  ["M9", 34.160, 283.895],
  ["M9", 96.160, 33.895],
  ["M9", 92.160, 33.895],
  ["M9", 88.160, 33.895],
  ["M9", 84.160, 33.895],
  ["M9", 96.160, 83.895],
  ["M9", 92.160, 83.895],
  ["M9", 88.160, 83.895],
  ["M9", 84.160, 83.895],
  ["M9", 96.160, 133.895],
  ["M9", 92.160, 133.895],
  ["M9", 88.160, 133.895],
  ["M9", 84.160, 133.895],
  ["M9", 96.160, 183.895],
  ["M9", 92.160, 183.895],
  ["M9", 88.160, 183.895],
  ["M9", 84.160, 183.895],
  ["M9", 96.160, 233.895],
  ["M9", 92.160, 233.895],
  ["M9", 88.160, 233.895],
  ["M9", 84.160, 233.895],
  ["M9", 96.160, 283.895],
  ["M9", 92.160, 283.895],
  ["M9", 88.160, 283.895],
  ["M9", 84.160, 283.895],
  ["M9", 146.160, 33.895],
  ["M9", 142.160, 33.895],
  ["M9", 138.160, 33.895],
  ["M9", 134.160, 33.895],
  ["M9", 146.160, 83.895],
  ["M9", 142.160, 83.895],
  ["M9", 138.160, 83.895],
  ["M9", 134.160, 83.895],
  ["M9", 146.160, 133.895],
  ["M9", 142.160, 133.895],
  ["M9", 138.160, 133.895],
  ["M9", 134.160, 133.895],
  ["M9", 146.160, 183.895],
  ["M9", 142.160, 183.895],
  ["M9", 138.160, 183.895],
  ["M9", 134.160, 183.895],
  ["M9", 146.160, 233.895],
  ["M9", 142.160, 233.895],
  ["M9", 138.160, 233.895],
  ["M9", 134.160, 233.895],
  ["M9", 146.160, 283.895],
  ["M9", 142.160, 283.895],
  ["M9", 138.160, 283.895],
  ["M9", 134.160, 283.895],
  ["M9", 196.160, 33.895],
  ["M9", 192.160, 33.895],
  ["M9", 188.160, 33.895],
  ["M9", 184.160, 33.895],
  ["M9", 196.160, 83.895],
  ["M9", 192.160, 83.895],
  ["M9", 188.160, 83.895],
  ["M9", 184.160, 83.895],
  ["M9", 196.160, 133.895],
  ["M9", 192.160, 133.895],
  ["M9", 188.160, 133.895],
  ["M9", 184.160, 133.895],
  ["M9", 196.160, 183.895],
  ["M9", 192.160, 183.895],
  ["M9", 188.160, 183.895],
  ["M9", 184.160, 183.895],
  ["M9", 196.160, 233.895],
  ["M9", 192.160, 233.895],
  ["M9", 188.160, 233.895],
  ["M9", 184.160, 233.895],
  ["M9", 196.160, 283.895],
  ["M9", 192.160, 283.895],
  ["M9", 188.160, 283.895],
  ["M9", 184.160, 283.895],
  ["M9", 246.160, 33.895],
  ["M9", 242.160, 33.895],
  ["M9", 238.160, 33.895],
  ["M9", 234.160, 33.895],
  ["M9", 246.160, 83.895],
  ["M9", 242.160, 83.895],
  ["M9", 238.160, 83.895],
  ["M9", 234.160, 83.895],
  ["M9", 246.160, 133.895],
  ["M9", 242.160, 133.895],
  ["M9", 238.160, 133.895],
  ["M9", 234.160, 133.895],
  ["M9", 246.160, 183.895],
  ["M9", 242.160, 183.895],
  ["M9", 238.160, 183.895],
  ["M9", 234.160, 183.895],
  ["M9", 246.160, 233.895],
  ["M9", 242.160, 233.895],
  ["M9", 238.160, 233.895],
  ["M9", 234.160, 233.895],
  ["M9", 246.160, 283.895],
  ["M9", 242.160, 283.895],
  ["M9", 238.160, 283.895],
  ["M9", 234.160, 283.895],
  ["M9", 296.160, 33.895],
  ["M9", 292.160, 33.895],
  ["M9", 288.160, 33.895],
  ["M9", 284.160, 33.895],
  ["M9", 296.160, 83.895],
  ["M9", 292.160, 83.895],
  ["M9", 288.160, 83.895],
  ["M9", 284.160, 83.895],
  ["M9", 296.160, 133.895],
  ["M9", 292.160, 133.895],
  ["M9", 288.160, 133.895],
  ["M9", 284.160, 133.895],
  ["M9", 296.160, 183.895],
  ["M9", 292.160, 183.895],
  ["M9", 288.160, 183.895],
  ["M9", 284.160, 183.895],
  ["M9", 296.160, 233.895],
  ["M9", 292.160, 233.895],
  ["M9", 288.160, 233.895],
  ["M9", 284.160, 233.895],
  ["M9", 296.160, 283.895],
  ["M9", 292.160, 283.895],
  ["M9", 288.160, 283.895],
  ["M9", 284.160, 283.895],
  ["M9", 346.160, 33.895],
  ["M9", 342.160, 33.895],
  ["M9", 338.160, 33.895],
  ["M9", 334.160, 33.895],
  ["M9", 346.160, 83.895],
  ["M9", 342.160, 83.895],
  ["M9", 338.160, 83.895],
  ["M9", 334.160, 83.895],
  ["M9", 346.160, 133.895],
  ["M9", 342.160, 133.895],
  ["M9", 338.160, 133.895],
  ["M9", 334.160, 133.895],
  ["M9", 346.160, 183.895],
  ["M9", 342.160, 183.895],
  ["M9", 338.160, 183.895],
  ["M9", 334.160, 183.895],
  ["M9", 346.160, 233.895],
  ["M9", 342.160, 233.895],
  ["M9", 338.160, 233.895],
  ["M9", 334.160, 233.895],
  ["M9", 346.160, 283.895],
  ["M9", 342.160, 283.895],
  ["M9", 338.160, 283.895],
  ["M9", 334.160, 283.895],
]
