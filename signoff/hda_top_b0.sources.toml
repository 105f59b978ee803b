# ============================================================================
# hda_top_b0.sources.toml
# Bump feed points, written by flow/top/sources.tcl
# ============================================================================
[power]
sources.VDD = [
  ["M9", 21.160, 9.030],
  ["M9", 17.160, 9.030],
  ["M9", 13.160, 9.030],
  ["M9", 9.160, 9.030],
  ["M9", 21.160, 59.030],
  ["M9", 17.160, 59.030],
  ["M9", 13.160, 59.030],
  ["M9", 9.160, 59.030],
  ["M9", 21.160, 109.030],
  ["M9", 17.160, 109.030],
  ["M9", 13.160, 109.030],
  ["M9", 9.160, 109.030],
  ["M9", 21.160, 159.030],
  ["M9", 17.160, 159.030],
  ["M9", 13.160, 159.030],
  ["M9", 9.160, 159.030],
  ["M9", 21.160, 209.030],
  ["M9", 17.160, 209.030],
  ["M9", 13.160, 209.030],
  ["M9", 9.160, 209.030],
  ["M9", 21.160, 259.030],
  ["M9", 17.160, 259.030],
  ["M9", 13.160, 259.030],
  ["M9", 9.160, 259.030],
  ["M9", 21.160, 309.030],
  ["M9", 17.160, 309.030],
  ["M9", 13.160, 309.030],
  ["M9", 9.160, 309.030],
  ["M9", 71.160, 9.030],
  ["M9", 67.160, 9.030],
  ["M9", 63.160, 9.030],
  ["M9", 59.160, 9.030],
  ["M9", 71.160, 59.030],
  ["M9", 67.160, 59.030],
  ["M9", 63.160, 59.030],
  ["M9", 59.160, 59.030],
  ["M9", 71.160, 109.030],
  ["M9", 67.160, 109.030],
  ["M9", 63.160, 109.030],
  ["M9", 59.160, 109.030],
  ["M9", 71.160, 159.030],
  ["M9", 67.160, 159.030],
  ["M9", 63.160, 159.030],
  ["M9", 59.160, 159.030],
  ["M9", 71.160, 209.030],
  ["M9", 67.160, 209.030],
  ["M9", 63.160, 209.030],
  ["M9", 59.160, 209.030],
  ["M9", 71.160, 259.030],
  ["M9", 67.160, 259.030],
  ["M9", 63.160, 259.030],
  ["M9", 59.160, 259.030],
  ["M9", 71.160, 309.030],
  ["M9", 67.160, 309.030],
  ["M9", 63.160, 309.030],
  ["M9", 59.160, 309.030],
  ["M9", 121.160, 9.030],
  ["M9", 117.160, 9.030],
  ["M9", 113.160, 9.030],
  ["M9", 109.160, 9.030],
  ["M9", 121.160, 59.030],
  ["M9", 117.160, 59.030],
  ["M9", 113.160, 59.030],
  ["M9", 109.160, 59.030],
  ["M9", 121.160, 109.030],
  ["M9", 117.160, 109.030],
  ["M9", 113.160, 109.030],
  ["M9", 109.160, 109.030],
  ["M9", 121.160, 159.030],
  ["M9", 117.160, 159.030],
  ["M9", 113.160, 159.030],
  ["M9", 109.160, 159.030],
  ["M9", 121.160, 209.030],
  ["M9", 117.160, 209.030],
  ["M9", 113.160, 209.030],
  ["M9", 109.160, 209.030],
  ["M9", 121.160, 259.030],
  ["M9", 117.160, 259.030],
  ["M9", 113.160, 259.030],
  ["M9", 109.160, 259.030],
  ["M9", 121.160, 309.030],
  ["M9", 117.160, 309.030],
  ["M9", 113.160, 309.030],
  ["M9", 109.160, 309.030],
  ["M9", 171.160, 9.030],
  ["M9", 167.160, 9.030],
  ["M9", 163.160, 9.030],
  ["M9", 159.160, 9.030],
  ["M9", 171.160, 59.030],
  ["M9", 167.160, 59.030],
  ["M9", 163.160, 59.030],
  ["M9", 159.160, 59.030],
  ["M9", 171.160, 109.030],
  ["M9", 167.160, 109.030],
  ["M9", 163.160, 109.030],
  ["M9", 159.160, 109.030],
  ["M9", 171.160, 159.030],
  ["M9", 167.160, 159.030],
  ["M9", 163.160, 159.030],
  ["M9", 159.160, 159.030],
  ["M9", 171.160, 209.030],
  ["M9", 167.160, 209.030],
  ["M9", 163.160, 209.030],
  ["M9", 159.160, 209.030],
  ["M9", 171.160, 259.030],
  ["M9", 167.160, 259.030],
  ["M9", 163.160, 259.030],
  ["M9", 159.160, 259.030],
  ["M9", 171.160, 309.030],
  ["M9", 167.160, 309.030],
  ["M9", 163.160, 309.030],
  ["M9", 159.160, 309.030],
  ["M9", 221.160, 9.030],
  ["M9", 217.160, 9.030],
  ["M9", 213.160, 9.030],
  ["M9", 209.160, 9.030],
  ["M9", 221.160, 59.030],
  ["M9", 217.160, 59.030],
  ["M9", 213.160, 59.030],
  ["M9", 209.160, 59.030],
  ["M9", 221.160, 109.030],
  ["M9", 217.160, 109.030],
  ["M9", 213.160, 109.030],
  ["M9", 209.160, 109.030],
  ["M9", 221.160, 159.030],
  ["M9", 217.160, 159.030],
  ["M9", 213.160, 159.030],
  ["M9", 209.160, 159.030],
  ["M9", 221.160, 209.030],
  ["M9", 217.160, 209.030],
  ["M9", 213.160, 209.030],
  ["M9", 209.160, 209.030],
  ["M9", 221.160, 259.030],
  ["M9", 217.160, 259.030],
  ["M9", 213.160, 259.030],
  ["M9", 209.160, 259.030],
  ["M9", 221.160, 309.030],
  ["M9", 217.160, 309.030],
  ["M9", 213.160, 309.030],
  ["M9", 209.160, 309.030],
  ["M9", 271.160, 9.030],
  ["M9", 267.160, 9.030],
  ["M9", 263.160, 9.030],
  ["M9", 259.160, 9.030],
  ["M9", 271.160, 59.030],
  ["M9", 267.160, 59.030],
  ["M9", 263.160, 59.030],
  ["M9", 259.160, 59.030],
  ["M9", 271.160, 109.030],
  ["M9", 267.160, 109.030],
  ["M9", 263.160, 109.030],
  ["M9", 259.160, 109.030],
  ["M9", 271.160, 159.030],
  ["M9", 267.160, 159.030],
  ["M9", 263.160, 159.030],
  ["M9", 259.160, 159.030],
  ["M9", 271.160, 209.030],
  ["M9", 267.160, 209.030],
  ["M9", 263.160, 209.030],
  ["M9", 259.160, 209.030],
  ["M9", 271.160, 259.030],
  ["M9", 267.160, 259.030],
  ["M9", 263.160, 259.030],
  ["M9", 259.160, 259.030],
  ["M9", 271.160, 309.030],
  ["M9", 267.160, 309.030],
  ["M9", 263.160, 309.030],
  ["M9", 259.160, 309.030],
  ["M9", 321.160, 9.030],
  ["M9", 317.160, 9.030],
  ["M9", 313.160, 9.030],
  ["M9", 309.160, 9.030],
  ["M9", 321.160, 59.030],
  ["M9", 317.160, 59.030],
  ["M9", 313.160, 59.030],
  ["M9", 309.160, 59.030],
  ["M9", 321.160, 109.030],
  ["M9", 317.160, 109.030],
  ["M9", 313.160, 109.030],
  ["M9", 309.160, 109.030],
  ["M9", 321.160, 159.030],
  ["M9", 317.160, 159.030],
  ["M9", 313.160, 159.030],
  ["M9", 309.160, 159.030],
  ["M9", 321.160, 209.030],
  ["M9", 317.160, 209.030],
  ["M9", 313.160, 209.030],
  ["M9", 309.160, 209.030],
  ["M9", 321.160, 259.030],
  ["M9", 317.160, 259.030],
  ["M9", 313.160, 259.030],
  ["M9", 309.160, 259.030],
  ["M9", 321.160, 309.030],
  ["M9", 317.160, 309.030],
  ["M9", 313.160, 309.030],
  ["M9", 309.160, 309.030],
]
sources.VSS = [
  ["M9", 46.160, 34.030],
  ["M9", 42.160, 34.030],
  ["M9", 38.160, 34.030],
  ["M9", 34.160, 34.030],
  ["M9", 46.160, 84.030],
  ["M9", 42.160, 84.030],
  ["M9", 38.160, 84.030],
  ["M9", 34.160, 84.030],
  ["M9", 46.160, 134.030],
  ["M9", 42.160, 134.030],
  ["M9", 38.160, 134.030],
  ["M9", 34.160, 134.030],
  ["M9", 46.160, 184.030],
  ["M9", 42.160, 184.030],
  ["M9", 38.160, 184.030],
  ["M9", 34.160, 184.030],
  ["M9", 46.160, 234.030],
  ["M9", 42.160, 234.030],
  ["M9", 38.160, 234.030],
  ["M9", 34.160, 234.030],
  ["M9", 46.160, 284.030],
  ["M9", 42.160, 284.030],
  ["M9", 38.160, 284.030],
  ["M9", 34.160, 284.030],
  ["M9", 96.160, 34.030],
  ["M9", 92.160, 34.030],
  ["M9", 88.160, 34.030],
  ["M9", 84.160, 34.030],
  ["M9", 96.160, 84.030],
  ["M9", 92.160, 84.030],
  ["M9", 88.160, 84.030],
  ["M9", 84.160, 84.030],
  ["M9", 96.160, 134.030],
  ["M9", 92.160, 134.030],
  ["M9", 88.160, 134.030],
  ["M9", 84.160, 134.030],
  ["M9", 96.160, 184.030],
  ["M9", 92.160, 184.030],
  ["M9", 88.160, 184.030],
  ["M9", 84.160, 184.030],
  ["M9", 96.160, 234.030],
  ["M9", 92.160, 234.030],
  ["M9", 88.160, 234.030],
  ["M9", 84.160, 234.030],
  ["M9", 96.160, 284.030],
  ["M9", 92.160, 284.030],
  ["M9", 88.160, 284.030],
  ["M9", 84.160, 284.030],
  ["M9", 146.160, 34.030],
  ["M9", 142.160, 34.030],
  ["M9", 138.160, 34.030],
  ["M9", 134.160, 34.030],
  ["M9", 146.160, 84.030],
  ["M9", 142.160, 84.030],
  ["M9", 138.160, 84.030],
  ["M9", 134.160, 84.030],
  ["M9", 146.160, 134.030],
  ["M9", 142.160, 134.030],
  ["M9", 138.160, 134.030],
  ["M9", 134.160, 134.030],
  ["M9", 146.160, 184.030],
  ["M9", 142.160, 184.030],
  ["M9", 138.160, 184.030],
  ["M9", 134.160, 184.030],
  ["M9", 146.160, 234.030],
  ["M9", 142.160, 234.030],
  ["M9", 138.160, 234.030],
  ["M9", 134.160, 234.030],
  ["M9", 146.160, 284.030],
  ["M9", 142.160, 284.030],
  ["M9", 138.160, 284.030],
  ["M9", 134.160, 284.030],
  ["M9", 196.160, 34.030],
  ["M9", 192.160, 34.030],
  ["M9", 188.160, 34.030],
  ["M9", 184.160, 34.030],
  ["M9", 196.160, 84.030],
  ["M9", 192.160, 84.030],
  ["M9", 188.160, 84.030],
  ["M9", 184.160, 84.030],
  ["M9", 196.160, 134.030],
  ["M9", 192.160, 134.030],
  ["M9", 188.160, 134.030],
  ["M9", 184.160, 134.030],
  ["M9", 196.160, 184.030],
  ["M9", 192.160, 184.030],
  ["M9", 188.160, 184.030],
  ["M9", 184.160, 184.030],
  ["M9", 196.160, 234.030],
  ["M9", 192.160, 234.030],
  ["M9", 188.160, 234.030],
  ["M9", 184.160, 234.030],
  ["M9", 196.160, 284.030],
  ["M9", 192.160, 284.030],
  ["M9", 188.160, 284.030],
  ["M9", 184.160, 284.030],
  ["M9", 246.160, 34.030],
  ["M9", 242.160, 34.030],
  ["M9", 238.160, 34.030],
  ["M9", 234.160, 34.030],
  ["M9", 246.160, 84.030],
  ["M9", 242.160, 84.030],
  ["M9", 238.160, 84.030],
  ["M9", 234.160, 84.030],
  ["M9", 246.160, 134.030],
  ["M9", 242.160, 134.030],
  ["M9", 238.160, 134.030],
  ["M9", 234.160, 134.030],
  ["M9", 246.160, 184.030],
  ["M9", 242.160, 184.030],
  ["M9", 238.160, 184.030],
  ["M9", 234.160, 184.030],
  ["M9", 246.160, 234.030],
  ["M9", 242.160, 234.030],
  ["M9", 238.160, 234.030],
  ["M9", 234.160, 234.030],
  ["M9", 246.160, 284.030],
  ["M9", 242.160, 284.030],
  ["M9", 238.160, 284.030],
  ["M9", 234.160, 284.030],
  ["M9", 296.160, 34.030],
  ["M9", 292.160, 34.030],
  ["M9", 288.160, 34.030],
  ["M9", 284.160, 34.030],
  ["M9", 296.160, 84.030],
  ["M9", 292.160, 84.030],
  ["M9", 288.160, 84.030],
  ["M9", 284.160, 84.030],
  ["M9", 296.160, 134.030],
  ["M9", 292.160, 134.030],
  ["M9", 288.160, 134.030],
  ["M9", 284.160, 134.030],
  ["M9", 296.160, 184.030],
  ["M9", 292.160, 184.030],
  ["M9", 288.160, 184.030],
  ["M9", 284.160, 184.030],
  ["M9", 296.160, 234.030],
  ["M9", 292.160, 234.030],
  ["M9", 288.160, 234.030],
  ["M9", 284.160, 234.030],
  ["M9", 296.160, 284.030],
  ["M9", 292.160, 284.030],
  ["M9", 288.160, 284.030],
  ["M9", 284.160, 284.030],
  ["M9", 346.160, 34.030],
  ["M9", 342.160, 34.030],
  ["M9", 338.160, 34.030],
  ["M9", 334.160, 34.030],
  ["M9", 346.160, 84.030],
  ["M9", 342.160, 84.030],
  ["M9", 338.160, 84.030],
  ["M9", 334.160, 84.030],
  ["M9", 346.160, 134.030],
  ["M9", 342.160, 134.030],
  ["M9", 338.160, 134.030],
  ["M9", 334.160, 134.030],
  ["M9", 346.160, 184.030],
  ["M9", 342.160, 184.030],
  ["M9", 338.160, 184.030],
  ["M9", 334.160, 184.030],
  ["M9", 346.160, 234.030],
  ["M9", 342.160, 234.030],
  ["M9", 338.160, 234.030],
  ["M9", 334.160, 234.030],
  ["M9", 346.160, 284.030],
  ["M9", 342.160, 284.030],
  ["M9", 338.160, 284.030],
  ["M9", 334.160, 284.030],
]
