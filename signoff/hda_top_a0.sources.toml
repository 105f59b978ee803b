# ============================================================================
# hda_top_a0.sources.toml
# Bump feed points, written by flow/top/sources.tcl
# ============================================================================
[power]
sources.VDD = [
  ["M9", 21.160, 19.155],
  ["M9", 17.160, 19.155],
  ["M9", 13.160, 19.155],
  ["M9", 9.160, 19.155],
  ["M9", 21.160, 69.155],
  ["M9", 17.160, 69.155],
  ["M9", 13.160, 69.155],
  ["M9", 9.160, 69.155],
  ["M9", 21.160, 119.155],
  ["M9", 17.160, 119.155],
  ["M9", 13.160, 119.155],
  ["M9", 9.160, 119.155],
  ["M9", 21.160, 169.155],
  ["M9", 17.160, 169.155],
  ["M9", 13.160, 169.155],
  ["M9", 9.160, 169.155],
  ["M9", 21.160, 219.155],
  ["M9", 17.160, 219.155],
  ["M9", 13.160, 219.155],
  ["M9", 9.160, 219.155],
  ["M9", 21.160, 269.155],
  ["M9", 17.160, 269.155],
  ["M9", 13.160, 269.155],
  ["M9", 9.160, 269.155],
  ["M9", 21.160, 319.155],
  ["M9", 17.160, 319.155],
  ["M9", 13.160, 319.155],
  ["M9", 9.160, 319.155],
  ["M9", 71.160, 19.155],
  ["M9", 67.160, 19.155],
  ["M9", 63.160, 19.155],
  ["M9", 59.160, 19.155],
  ["M9", 71.160, 69.155],
  ["M9", 67.160, 69.155],
  ["M9", 63.160, 69.155],
  ["M9", 59.160, 69.155],
  ["M9", 71.160, 119.155],
  ["M9", 67.160, 119.155],
  ["M9", 63.160, 119.155],
  ["M9", 59.160, 119.155],
  ["M9", 71.160, 169.155],
  ["M9", 67.160, 169.155],
  ["M9", 63.160, 169.155],
  ["M9", 59.160, 169.155],
  ["M9", 71.160, 219.155],
  ["M9", 67.160, 219.155],
  ["M9", 63.160, 219.155],
  ["M9", 59.160, 219.155],
  ["M9", 71.160, 269.155],
  ["M9", 67.160, 269.155],
  ["M9", 63.160, 269.155],
  ["M9", 59.160, 269.155],
  ["M9", 71.160, 319.155],
  ["M9", 67.160, 319.155],
  ["M9", 63.160, 319.155],
  ["M9", 59.160, 319.155],
  ["M9", 121.160, 19.155],
  ["M9", 117.160, 19.155],
  ["M9", 113.160, 19.155],
  ["M9", 109.160, 19.155],
  ["M9", 121.160, 69.155],
  ["M9", 117.160, 69.155],
  ["M9", 113.160, 69.155],
  ["M9", 109.160, 69.155],
  ["M9", 121.160, 119.155],
  ["M9", 117.160, 119.155],
  ["M9", 113.160, 119.155],
  ["M9", 109.160, 119.155],
  ["M9", 121.160, 169.155],
  ["M9", 117.160, 169.155],
  ["M9", 113.160, 169.155],
  ["M9", 109.160, 169.155],
  ["M9", 121.160, 219.155],
  ["M9", 117.160, 219.155],
  ["M9", 113.160, 219.155],
  ["M9", 109.160, 219.155],
  ["M9", 121.160, 269.155],
  ["M9", 117.160, 269.155],
  ["M9", 113.160, 269.155],
  ["M9", 109.160, 269.155],
  ["M9", 121.160, 319.155],
  ["M9", 117.160, 319.155],
  ["M9", 113.160, 319.155],
  ["M9", 109.160, 319.155],
  ["M9", 171.160, 19.155],
  ["M9", 167.160, 19.155],
  ["M9", 163.160, 19.155],
  ["M9", 159.160, 19.155],
  ["M9", 171.160, 69.155],
  ["M9", 167.160, 69.155],
  ["M9", 163.160, 69.155],
  ["M9", 159.160, 69.155],
  ["M9", 171.160, 119.155],
  ["M9", 167.160, 119.155],
  ["M9", 163.160, 119.155],
  ["M9", 159.160, 119.155],
  ["M9", 171.160, 169.155],
  ["M9", 167.160, 169.155],
  ["M9", 163.160, 169.155],
  ["M9", 159.160, 169.155],
  ["M9", 171.160, 219.155],
  ["M9", 167.160, 219.155],
  ["M9", 163.160, 219.155],
  ["M9", 159.160, 219.155],
  ["M9", 171.160, 269.155],
  ["M9", 167.160, 269.155],
  ["M9", 163.160, 269.155],
  ["M9", 159.160, 269.155],
  ["M9", 171.160, 319.155],
  ["M9", 167.160, 319.155],
  ["M9", 163.160, 319.155],
  ["M9", 159.160, 319.155],
  ["M9", 221.160, 19.155],
  ["M9", 217.160, 19.155],
  ["M9", 213.160, 19.155],
  ["M9", 209.160, 19.155],
  ["M9", 221.160, 69.155],
  ["M9", 217.160, 69.155],
  ["M9", 213.160, 69.155],
  ["M9", 209.160, 69.155],
  ["M9", 221.160, 119.155],
  ["M9", 217.160, 119.155],
  ["M9", 213.160, 119.155],
  ["M9", 209.160, 119.155],
  ["M9", 221.160, 169.155],
  ["M9", 217.160, 169.155],
  ["M9", 213.160, 169.155],
  ["M9", 209.160, 169.155],
  ["M9", 221.160, 219.155],
  ["M9", 217.160, 219.155],
  ["M9", 213.160, 219.155],
  ["M9", 209.160, 219.155],
  ["M9", 221.160, 269.155],
  ["M9", 217.160, 269.155],
  ["M9", 213.160, 269.155],
  ["M9", 209.160, 269.155],
  ["M9", 221.160, 319.155],
  ["M9", 217.160, 319.155],
  ["M9", 213.160, 319.155],
  ["M9", 209.160, 319.155],
  ["M9", 271.160, 19.155],
  ["M9", 267.160, 19.155],
  ["M9", 263.160, 19.155],
  ["M9", 259.160, 19.155],
  ["M9", 271.160, 69.155],
  ["M9", 267.160, 69.155],
  ["M9", 263.160, 69.155],
  ["M9", 259.160, 69.155],
  ["M9", 271.160, 119.155],
  ["M9", 267.160, 119.155],
  ["M9", 263.160, 119.155],
  ["M9", 259.160, 119.155],
  ["M9", 271.160, 169.155],
  ["M9", 267.160, 169.155],
  ["M9", 263.160, 169.155],
  ["M9", 259.160, 169.155],
  ["M9", 271.160, 219.155],
  ["M9", 267.160, 219.155],
  ["M9", 263.160, 219.155],
  ["M9", 259.160, 219.155],
  ["M9", 271.160, 269.155],
  ["M9", 267.160, 269.155],
  ["M9", 263.160, 269.155],
  ["M9", 259.160, 269.155],
  ["M9", 271.160, 319.155],
  ["M9", 267.160, 319.155],
  ["M9", 263.160, 319.155],
  ["M9", 259.160, 319.155],
  ["M9", 321.160, 19.155],
  ["M9", 317.160, 19.155],
  ["M9", 313.160, 19.155],
  ["M9", 309.160, 19.155],
  ["M9", 321.160, 69.155],
  ["M9", 317.160, 69.155],
  ["M9", 313.160, 69.155],
  ["M9", 309.160, 69.155],
  ["M9", 321.160, 119.155],
  ["M9", 317.160, 119.155],
  ["M9", 313.160, 119.155],
  ["M9", 309.160, 119.155],
  ["M9", 321.160, 169.155],
  ["M9", 317.160, 169.155],
  ["M9", 313.160, 169.155],
  ["M9", 309.160, 169.155],
  ["M9", 321.160, 219.155],
  ["M9", 317.160, 219.155],
  ["M9", 313.160, 219.155],
  ["M9", 309.160, 219.155],
  ["M9", 321.160, 269.155],
  ["M9", 317.160, 269.155],
  ["M9", 313.160, 269.155],
  ["M9", 309.160, 269.155],
  ["M9", 321.160, 319.155],
  ["M9", 317.160, 319.155],
  ["M9", 313.160, 319.155],
  ["M9", 309.160, 319.155],
]
sources.VSS = [
  ["M9", 46.160, 44.155],
  ["M9", 42.160, 44.155],
  ["M9", 38.160, 44.155],
  ["M9", 34.160, 44.155],
  ["M9", 46.160, 94.155],
  ["M9", 42.160, 94.155],
  ["M9", 38.160, 94.155],
  ["M9", 34.160, 94.155],
  ["M9", 46.160, 144.155],
  ["M9", 42.160, 144.155],
  ["M9", 38.160, 144.155],
  ["M9", 34.160, 144.155],
  ["M9", 46.160, 194.155],
  ["M9", 42.160, 194.155],
  ["M9", 38.160, 194.155],
  ["M9", 34.160, 194.155],
  ["M9", 46.160, 244.155],
  ["M9", 42.160, 244.155],
  ["M9", 38.160, 244.155],
  ["M9", 34.160, 244.155],
  ["M9", 46.160, 294.155],
  ["M9", 42.160, 294.155],
  ["M9", 38.160, 294.155],
  ["M9", 34.160, 294.155],
  ["M9", 96.160, 44.155],
  ["M9", 92.160, 44.155],
  ["M9", 88.160, 44.155],
  ["M9", 84.160, 44.155],
  ["M9", 96.160, 94.155],
  ["M9", 92.160, 94.155],
  ["M9", 88.160, 94.155],
  ["M9", 84.160, 94.155],
  ["M9", 96.160, 144.155],
  ["M9", 92.160, 144.155],
  ["M9", 88.160, 144.155],
  ["M9", 84.160, 144.155],
  ["M9", 96.160, 194.155],
  ["M9", 92.160, 194.155],
  ["M9", 88.160, 194.155],
  ["M9", 84.160, 194.155],
  ["M9", 96.160, 244.155],
  ["M9", 92.160, 244.155],
  ["M9", 88.160, 244.155],
  ["M9", 84.160, 244.155],
  ["M9", 96.160, 294.155],
  ["M9", 92.160, 294.155],
  ["M9", 88.160, 294.155],
  ["M9", 84.160, 294.155],
  ["M9", 146.160, 44.155],
  ["M9", 142.160, 44.155],
  ["M9", 138.160, 44.155],
  ["M9", 134.160, 44.155],
  ["M9", 146.160, 94.155],
  ["M9", 142.160, 94.155],
  ["M9", 138.160, 94.155],
  ["M9", 134.160, 94.155],
  ["M9", 146.160, 144.155],
  ["M9", 142.160, 144.155],
  ["M9", 138.160, 144.155],
  ["M9", 134.160, 144.155],
  ["M9", 146.160, 194.155],
  ["M9", 142.160, 194.155],
  ["M9", 138.160, 194.155],
  ["M9", 134.160, 194.155],
  ["M9", 146.160, 244.155],
  ["M9", 142.160, 244.155],
  ["M9", 138.160, 244.155],
  ["M9", 134.160, 244.155],
  ["M9", 146.160, 294.155],
  ["M9", 142.160, 294.155],
  ["M9", 138.160, 294.155],
  ["M9", 134.160, 294.155],
  ["M9", 196.160, 44.155],
  ["M9", 192.160, 44.155],
  ["M9", 188.160, 44.155],
  ["M9", 184.160, 44.155],
  ["M9", 196.160, 94.155],
  ["M9", 192.160, 94.155],
  ["M9", 188.160, 94.155],
  ["M9", 184.160, 94.155],
  ["M9", 196.160, 144.155],
  ["M9", 192.160, 144.155],
  ["M9", 188.160, 144.155],
  ["M9", 184.160, 144.155],
  ["M9", 196.160, 194.155],
  ["M9", 192.160, 194.155],
  ["M9", 188.160, 194.155],
  ["M9", 184.160, 194.155],
  ["M9", 196.160, 244.155],
  ["M9", 192.160, 244.155],
  ["M9", 188.160, 244.155],
  ["M9", 184.160, 244.155],
  ["M9", 196.160, 294.155],
  ["M9", 192.160, 294.155],
  ["M9", 188.160, 294.155],
  ["M9", 184.160, 294.155],
  ["M9", 246.160, 44.155],
  ["M9", 242.160, 44.155],
  ["M9", 238.160, 44.155],
  ["M9", 234.160, 44.155],
  ["M9", 246.160, 94.155],
  ["M9", 242.160, 94.155],
  ["M9", 238.160, 94.155],
  ["M9", 234.160, 94.155],
  ["M9", 246.160, 144.155],
  ["M9", 242.160, 144.155],
  ["M9", 238.160, 144.155],
  ["M9", 234.160, 144.155],
  ["M9", 246.160, 194.155],
  ["M9", 242.160, 194.155],
  ["M9", 238.160, 194.155],
  ["M9", 234.160, 194.155],
  ["M9", 246.160, 244.155],
  ["M9", 242.160, 244.155],
  ["M9", 238.160, 244.155],
  ["M9", 234.160, 244.155],
  ["M9", 246.160, 294.155],
  ["M9", 242.160, 294.155],
  ["M9", 238.160, 294.155],
  ["M9", 234.160, 294.155],
  ["M9", 296.160, 44.155],
  ["M9", 292.160, 44.155],
  ["M9", 288.160, 44.155],
  ["M9", 284.160, 44.155],
  ["M9", 296.160, 94.155],
  ["M9", 292.160, 94.155],
  ["M9", 288.160, 94.155],
  ["M9", 284.160, 94.155],
  ["M9", 296.160, 144.155],
  ["M9", 292.160, 144.155],
  ["M9", 288.160, 144.155],
  ["M9", 284.160, 144.155],
  ["M9", 296.160, 194.155],
  ["M9", 292.160, 194.155],
  ["M9", 288.160, 194.155],
  ["M9", 284.160, 194.155],
  ["M9", 296.160, 244.155],
  ["M9", 292.160, 244.155],
  ["M9", 288.160, 244.155],
  ["M9", 284.160, 244.155],
  ["M9", 296.160, 294.155],
  ["M9", 292.160, 294.155],
  ["M9", 288.160, 294.155],
  ["M9", 284.160, 294.155],
  ["M9", 346.160, 44.155],
  ["M9", 342.160, 44.155],
  ["M9", 338.160, 44.155],
  ["M9", 334.160, 44.155],
  ["M9", 346.160, 94.155],
  ["M9", 342.160, 94.155],
  ["M9", 338.160, 94.155],
  ["M9", 334.160, 94.155],
  ["M9", 346.160, 144.155],
  ["M9", 342.160, 144.155],
  ["M9", 338.160, 144.155],
  ["M9", 334.160, 144.155],
  ["M9", 346.160, 194.155],
  ["M9", 342.160, 194.155],
  ["M9", 338.160, 194.155],
  ["M9", 334.160, 194.155],
  ["M9", 346.160, 244.155],
  ["M9", 342.160, 244.155],
  ["M9", 338.160, 244.155],
  ["M9", 334.160, 244.155],
  ["M9", 346.160, 294.155],
  ["M9", 342.160, 294.155],
  ["M9", 338.160, 294.155],
  ["M9", 334.160, 294.155],
]
