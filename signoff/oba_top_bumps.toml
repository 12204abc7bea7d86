# ----------------------------------------------------------------------
# oba_top_bumps.toml    Supply bump sites, generated
# ----------------------------------------------------------------------

# Written by scripts/bump_sites.py from the M9 straps of the top's final DEF;
# make top-bumps writes it again, and the top's sign-off compares.
# Bumps of each rail stand on a 50 um grid, the two grids offset
# by half a pitch, with a 16 um pad over one strap of its rail.
# VDD bumps: 72, VSS bumps: 72.

[power]
sources.VDD = [["M9", 9.960, 17.000], ["M9", 9.960, 19.000], ["M9", 9.960, 21.000], ["M9", 9.960, 23.000], ["M9", 9.960, 25.000], ["M9", 9.960, 27.000], ["M9", 9.960, 29.000], ["M9", 9.960, 31.000], ["M9", 9.960, 33.000], ["M9", 9.960, 67.000], ["M9", 9.960, 69.000], ["M9", 9.960, 71.000], ["M9", 9.960, 73.000], ["M9", 9.960, 75.000], ["M9", 9.960, 77.000], ["M9", 9.960, 79.000], ["M9", 9.960, 81.000], ["M9", 9.960, 83.000], ["M9", 9.960, 117.000], ["M9", 9.960, 119.000], ["M9", 9.960, 121.000], ["M9", 9.960, 123.000], ["M9", 9.960, 125.000], ["M9", 9.960, 127.000], ["M9", 9.960, 129.000], ["M9", 9.960, 131.000], ["M9", 9.960, 133.000], ["M9", 9.960, 167.000], ["M9", 9.960, 169.000], ["M9", 9.960, 171.000], ["M9", 9.960, 173.000], ["M9", 9.960, 175.000], ["M9", 9.960, 177.000], ["M9", 9.960, 179.000], ["M9", 9.960, 181.000], ["M9", 9.960, 183.000], ["M9", 9.960, 217.000], ["M9", 9.960, 219.000], ["M9", 9.960, 221.000], ["M9", 9.960, 223.000], ["M9", 9.960, 225.000], ["M9", 9.960, 227.000], ["M9", 9.960, 229.000], ["M9", 9.960, 231.000], ["M9", 9.960, 233.000], ["M9", 9.960, 267.000], ["M9", 9.960, 269.000], ["M9", 9.960, 271.000], ["M9", 9.960, 273.000], ["M9", 9.960, 275.000], ["M9", 9.960, 277.000], ["M9", 9.960, 279.000], ["M9", 9.960, 281.000], ["M9", 9.960, 283.000], ["M9", 59.960, 17.000], ["M9", 59.960, 19.000], ["M9", 59.960, 21.000], ["M9", 59.960, 23.000], ["M9", 59.960, 25.000], ["M9", 59.960, 27.000], ["M9", 59.960, 29.000], ["M9", 59.960, 31.000], ["M9", 59.960, 33.000], ["M9", 59.960, 67.000], ["M9", 59.960, 69.000], ["M9", 59.960, 71.000], ["M9", 59.960, 73.000], ["M9", 59.960, 75.000], ["M9", 59.960, 77.000], ["M9", 59.960, 79.000], ["M9", 59.960, 81.000], ["M9", 59.960, 83.000], ["M9", 59.960, 117.000], ["M9", 59.960, 119.000], ["M9", 59.960, 121.000], ["M9", 59.960, 123.000], ["M9", 59.960, 125.000], ["M9", 59.960, 127.000], ["M9", 59.960, 129.000], ["M9", 59.960, 131.000], ["M9", 59.960, 133.000], ["M9", 59.960, 167.000], ["M9", 59.960, 169.000], ["M9", 59.960, 171.000], ["M9", 59.960, 173.000], ["M9", 59.960, 175.000], ["M9", 59.960, 177.000], ["M9", 59.960, 179.000], ["M9", 59.960, 181.000], ["M9", 59.960, 183.000], ["M9", 59.960, 217.000], ["M9", 59.960, 219.000], ["M9", 59.960, 221.000], ["M9", 59.960, 223.000], ["M9", 59.960, 225.000], ["M9", 59.960, 227.000], ["M9", 59.960, 229.000], ["M9", 59.960, 231.000], ["M9", 59.960, 233.000], ["M9", 59.960, 267.000], ["M9", 59.960, 269.000], ["M9", 59.960, 271.000], ["M9", 59.960, 273.000], ["M9", 59.960, 275.000], ["M9", 59.960, 277.000], ["M9", 59.960, 279.000], ["M9", 59.960, 281.000], ["M9", 59.960, 283.000], ["M9", 109.960, 17.000], ["M9", 109.960, 19.000], ["M9", 109.960, 21.000], ["M9", 109.960, 23.000], ["M9", 109.960, 25.000], ["M9", 109.960, 27.000], ["M9", 109.960, 29.000], ["M9", 109.960, 31.000], ["M9", 109.960, 33.000], ["M9", 109.960, 67.000], ["M9", 109.960, 69.000], ["M9", 109.960, 71.000], ["M9", 109.960, 73.000], ["M9", 109.960, 75.000], ["M9", 109.960, 77.000], ["M9", 109.960, 79.000], ["M9", 109.960, 81.000], ["M9", 109.960, 83.000], ["M9", 109.960, 117.000], ["M9", 109.960, 119.000], ["M9", 109.960, 121.000], ["M9", 109.960, 123.000], ["M9", 109.960, 125.000], ["M9", 109.960, 127.000], ["M9", 109.960, 129.000], ["M9", 109.960, 131.000], ["M9", 109.960, 133.000], ["M9", 109.960, 167.000], ["M9", 109.960, 169.000], ["M9", 109.960, 171.000], ["M9", 109.960, 173.000], ["M9", 109.960, 175.000], ["M9", 109.960, 177.000], ["M9", 109.960, 179.000], ["M9", 109.960, 181.000], ["M9", 109.960, 183.000], ["M9", 109.960, 217.000], ["M9", 109.960, 219.000], ["M9", 109.960, 221.000], ["M9", 109.960, 223.000], ["M9", 109.960, 225.000], ["M9", 109.960, 227.000], ["M9", 109.960, 229.000], ["M9", 109.960, 231.000], ["M9", 109.960, 233.000], ["M9", 109.960, 267.000], ["M9", 109.960, 269.000], ["M9", 109.960, 271.000], ["M9", 109.960, 273.000], ["M9", 109.960, 275.000], ["M9", 109.960, 277.000], ["M9", 109.960, 279.000], ["M9", 109.960, 281.000], ["M9", 109.960, 283.000], ["M9", 159.960, 17.000], ["M9", 159.960, 19.000], ["M9", 159.960, 21.000], ["M9", 159.960, 23.000], ["M9", 159.960, 25.000], ["M9", 159.960, 27.000], ["M9", 159.960, 29.000], ["M9", 159.960, 31.000], ["M9", 159.960, 33.000], ["M9", 159.960, 67.000], ["M9", 159.960, 69.000], ["M9", 159.960, 71.000], ["M9", 159.960, 73.000], ["M9", 159.960, 75.000], ["M9", 159.960, 77.000], ["M9", 159.960, 79.000], ["M9", 159.960, 81.000], ["M9", 159.960, 83.000], ["M9", 159.960, 117.000], ["M9", 159.960, 119.000], ["M9", 159.960, 121.000], ["M9", 159.960, 123.000], ["M9", 159.960, 125.000], ["M9", 159.960, 127.000], ["M9", 159.960, 129.000], ["M9", 159.960, 131.000], ["M9", 159.960, 133.000], ["M9", 159.960, 167.000], ["M9", 159.960, 169.000], ["M9", 159.960, 171.000], ["M9", 159.960, 173.000], ["M9", 159.960, 175.000], ["M9", 159.960, 177.000], ["M9", 159.960, 179.000], ["M9", 159.960, 181.000], ["M9", 159.960, 183.000], ["M9", 159.960, 217.000], ["M9", 159.960, 219.000], ["M9", 159.960, 221.000], ["M9", 159.960, 223.000], ["M9", 159.960, 225.000], ["M9", 159.960, 227.000], ["M9", 159.960, 229.000], ["M9", 159.960, 231.000], ["M9", 159.960, 233.000], ["M9", 159.960, 267.000], ["M9", 159.960, 269.000], ["M9", 159.960, 271.000], ["M9", 159.960, 273.000], ["M9", 159.960, 275.000], ["M9", 159.960, 277.000], ["M9", 159.960, 279.000], ["M9", 159.960, 281.000], ["M9", 159.960, 283.000], ["M9", 209.960, 17.000], ["M9", 209.960, 19.000], ["M9", 209.960, 21.000], ["M9", 209.960, 23.000], ["M9", 209.960, 25.000], ["M9", 209.960, 27.000], ["M9", 209.960, 29.000], ["M9", 209.960, 31.000], ["M9", 209.960, 33.000], ["M9", 209.960, 67.000], ["M9", 209.960, 69.000], ["M9", 209.960, 71.000], ["M9", 209.960, 73.000], ["M9", 209.960, 75.000], ["M9", 209.960, 77.000], ["M9", 209.960, 79.000], ["M9", 209.960, 81.000], ["M9", 209.960, 83.000], ["M9", 209.960, 117.000], ["M9", 209.960, 119.000], ["M9", 209.960, 121.000], ["M9", 209.960, 123.000], ["M9", 209.960, 125.000], ["M9", 209.960, 127.000], ["M9", 209.960, 129.000], ["M9", 209.960, 131.000], ["M9", 209.960, 133.000], ["M9", 209.960, 167.000], ["M9", 209.960, 169.000], ["M9", 209.960, 171.000], ["M9", 209.960, 173.000], ["M9", 209.960, 175.000], ["M9", 209.960, 177.000], ["M9", 209.960, 179.000], ["M9", 209.960, 181.000], ["M9", 209.960, 183.000], ["M9", 209.960, 217.000], ["M9", 209.960, 219.000], ["M9", 209.960, 221.000], ["M9", 209.960, 223.000], ["M9", 209.960, 225.000], ["M9", 209.960, 227.000], ["M9", 209.960, 229.000], ["M9", 209.960, 231.000], ["M9", 209.960, 233.000], ["M9", 209.960, 267.000], ["M9", 209.960, 269.000], ["M9", 209.960, 271.000], ["M9", 209.960, 273.000], ["M9", 209.960, 275.000], ["M9", 209.960, 277.000], ["M9", 209.960, 279.000], ["M9", 209.960, 281.000], ["M9", 209.960, 283.000], ["M9", 259.960, 17.000], ["M9", 259.960, 19.000], ["M9", 259.960, 21.000], ["M9", 259.960, 23.000], ["M9", 259.960, 25.000], ["M9", 259.960, 27.000], ["M9", 259.960, 29.000], ["M9", 259.960, 31.000], ["M9", 259.960, 33.000], ["M9", 259.960, 67.000], ["M9", 259.960, 69.000], ["M9", 259.960, 71.000], ["M9", 259.960, 73.000], ["M9", 259.960, 75.000], ["M9", 259.960, 77.000], ["M9", 259.960, 79.000], ["M9", 259.960, 81.000], ["M9", 259.960, 83.000], ["M9", 259.960, 117.000], ["M9", 259.960, 119.000], ["M9", 259.960, 121.000], ["M9", 259.960, 123.000], ["M9", 259.960, 125.000], ["M9", 259.960, 127.000], ["M9", 259.960, 129.000], ["M9", 259.960, 131.000], ["M9", 259.960, 133.000], ["M9", 259.960, 167.000], ["M9", 259.960, 169.000], ["M9", 259.960, 171.000], ["M9", 259.960, 173.000], ["M9", 259.960, 175.000], ["M9", 259.960, 177.000], ["M9", 259.960, 179.000], ["M9", 259.960, 181.000], ["M9", 259.960, 183.000], ["M9", 259.960, 217.000], ["M9", 259.960, 219.000], ["M9", 259.960, 221.000], ["M9", 259.960, 223.000], ["M9", 259.960, 225.000], ["M9", 259.960, 227.000], ["M9", 259.960, 229.000], ["M9", 259.960, 231.000], ["M9", 259.960, 233.000], ["M9", 259.960, 267.000], ["M9", 259.960, 269.000], ["M9", 259.960, 271.000], ["M9", 259.960, 273.000], ["M9", 259.960, 275.000], ["M9", 259.960, 277.000], ["M9", 259.960, 279.000], ["M9", 259.960, 281.000], ["M9", 259.960, 283.000], ["M9", 309.960, 17.000], ["M9", 309.960, 19.000], ["M9", 309.960, 21.000], ["M9", 309.960, 23.000], ["M9", 309.960, 25.000], ["M9", 309.960, 27.000], ["M9", 309.960, 29.000], ["M9", 309.960, 31.000], ["M9", 309.960, 33.000], ["M9", 309.960, 67.000], ["M9", 309.960, 69.000], ["M9", 309.960, 71.000], ["M9", 309.960, 73.000], ["M9", 309.960, 75.000], ["M9", 309.960, 77.000], ["M9", 309.960, 79.000], ["M9", 309.960, 81.000], ["M9", 309.960, 83.000], ["M9", 309.960, 117.000], ["M9", 309.960, 119.000], ["M9", 309.960, 121.000], ["M9", 309.960, 123.000], ["M9", 309.960, 125.000], ["M9", 309.960, 127.000], ["M9", 309.960, 129.000], ["M9", 309.960, 131.000], ["M9", 309.960, 133.000], ["M9", 309.960, 167.000], ["M9", 309.960, 169.000], ["M9", 309.960, 171.000], ["M9", 309.960, 173.000], ["M9", 309.960, 175.000], ["M9", 309.960, 177.000], ["M9", 309.960, 179.000], ["M9", 309.960, 181.000], ["M9", 309.960, 183.000], ["M9", 309.960, 217.000], ["M9", 309.960, 219.000], ["M9", 309.960, 221.000], ["M9", 309.960, 223.000], ["M9", 309.960, 225.000], ["M9", 309.960, 227.000], ["M9", 309.960, 229.000], ["M9", 309.960, 231.000], ["M9", 309.960, 233.000], ["M9", 309.960, 267.000], ["M9", 309.960, 269.000], ["M9", 309.960, 271.000], ["M9", 309.960, 273.000], ["M9", 309.960, 275.000], ["M9", 309.960, 277.000], ["M9", 309.960, 279.000], ["M9", 309.960, 281.000], ["M9", 309.960, 283.000], ["M9", 359.960, 17.000], ["M9", 359.960, 19.000], ["M9", 359.960, 21.000], ["M9", 359.960, 23.000], ["M9", 359.960, 25.000], ["M9", 359.960, 27.000], ["M9", 359.960, 29.000], ["M9", 359.960, 31.000], ["M9", 359.960, 33.000], ["M9", 359.960, 67.000], ["M9", 359.960, 69.000], ["M9", 359.960, 71.000], ["M9", 359.960, 73.000], ["M9", 359.960, 75.000], ["M9", 359.960, 77.000], ["M9", 359.960, 79.000], ["M9", 359.960, 81.000], ["M9", 359.960, 83.000], ["M9", 359.960, 117.000], ["M9", 359.960, 119.000], ["M9", 359.960, 121.000], ["M9", 359.960, 123.000], ["M9", 359.960, 125.000], ["M9", 359.960, 127.000], ["M9", 359.960, 129.000], ["M9", 359.960, 131.000], ["M9", 359.960, 133.000], ["M9", 359.960, 167.000], ["M9", 359.960, 169.000], ["M9", 359.960, 171.000], ["M9", 359.960, 173.000], ["M9", 359.960, 175.000], ["M9", 359.960, 177.000], ["M9", 359.960, 179.000], ["M9", 359.960, 181.000], ["M9", 359.960, 183.000], ["M9", 359.960, 217.000], ["M9", 359.960, 219.000], ["M9", 359.960, 221.000], ["M9", 359.960, 223.000], ["M9", 359.960, 225.000], ["M9", 359.960, 227.000], ["M9", 359.960, 229.000], ["M9", 359.960, 231.000], ["M9", 359.960, 233.000], ["M9", 359.960, 267.000], ["M9", 359.960, 269.000], ["M9", 359.960, 271.000], ["M9", 359.960, 273.000], ["M9", 359.960, 275.000], ["M9", 359.960, 277.000], ["M9", 359.960, 279.000], ["M9", 359.960, 281.000], ["M9", 359.960, 283.000], ["M9", 409.960, 17.000], ["M9", 409.960, 19.000], ["M9", 409.960, 21.000], ["M9", 409.960, 23.000], ["M9", 409.960, 25.000], ["M9", 409.960, 27.000], ["M9", 409.960, 29.000], ["M9", 409.960, 31.000], ["M9", 409.960, 33.000], ["M9", 409.960, 67.000], ["M9", 409.960, 69.000], ["M9", 409.960, 71.000], ["M9", 409.960, 73.000], ["M9", 409.960, 75.000], ["M9", 409.960, 77.000], ["M9", 409.960, 79.000], ["M9", 409.960, 81.000], ["M9", 409.960, 83.000], ["M9", 409.960, 117.000], ["M9", 409.960, 119.000], ["M9", 409.960, 121.000], ["M9", 409.960, 123.000], ["M9", 409.960, 125.000], ["M9", 409.960, 127.000], ["M9", 409.960, 129.000], ["M9", 409.960, 131.000], ["M9", 409.960, 133.000], ["M9", 409.960, 167.000], ["M9", 409.960, 169.000], ["M9", 409.960, 171.000], ["M9", 409.960, 173.000], ["M9", 409.960, 175.000], ["M9", 409.960, 177.000], ["M9", 409.960, 179.000], ["M9", 409.960, 181.000], ["M9", 409.960, 183.000], ["M9", 409.960, 217.000], ["M9", 409.960, 219.000], ["M9", 409.960, 221.000], ["M9", 409.960, 223.000], ["M9", 409.960, 225.000], ["M9", 409.960, 227.000], ["M9", 409.960, 229.000], ["M9", 409.960, 231.000], ["M9", 409.960, 233.000], ["M9", 409.960, 267.000], ["M9", 409.960, 269.000], ["M9", 409.960, 271.000], ["M9", 409.960, 273.000], ["M9", 409.960, 275.000], ["M9", 409.960, 277.000], ["M9", 409.960, 279.000], ["M9", 409.960, 281.000], ["M9", 409.960, 283.000], ["M9", 459.960, 17.000], ["M9", 459.960, 19.000], ["M9", 459.960, 21.000], ["M9", 459.960, 23.000], ["M9", 459.960, 25.000], ["M9", 459.960, 27.000], ["M9", 459.960, 29.000], ["M9", 459.960, 31.000], ["M9", 459.960, 33.000], ["M9", 459.960, 67.000], ["M9", 459.960, 69.000], ["M9", 459.960, 71.000], ["M9", 459.960, 73.000], ["M9", 459.960, 75.000], ["M9", 459.960, 77.000], ["M9", 459.960, 79.000], ["M9", 459.960, 81.000], ["M9", 459.960, 83.000], ["M9", 459.960, 117.000], ["M9", 459.960, 119.000], ["M9", 459.960, 121.000], ["M9", 459.960, 123.000], ["M9", 459.960, 125.000], ["M9", 459.960, 127.000], ["M9", 459.960, 129.000], ["M9", 459.960, 131.000], ["M9", 459.960, 133.000], ["M9", 459.960, 167.000], ["M9", 459.960, 169.000], ["M9", 459.960, 171.000], ["M9", 459.960, 173.000], ["M9", 459.960, 175.000], ["M9", 459.960, 177.000], ["M9", 459.960, 179.000], ["M9", 459.960, 181.000], ["M9", 459.960, 183.000], ["M9", 459.960, 217.000], ["M9", 459.960, 219.000], ["M9", 459.960, 221.000], ["M9", 459.960, 223.000], ["M9", 459.960, 225.000], ["M9", 459.960, 227.000], ["M9", 459.960, 229.000], ["M9", 459.960, 231.000], ["M9", 459.960, 233.000], ["M9", 459.960, 267.000], ["M9", 459.960, 269.000], ["M9", 459.960, 271.000], ["M9", 459.960, 273.000], ["M9", 459.960, 275.000], ["M9", 459.960, 277.000], ["M9", 459.960, 279.000], ["M9", 459.960, 281.000], ["M9", 459.960, 283.000], ["M9", 509.960, 17.000], ["M9", 509.960, 19.000], ["M9", 509.960, 21.000], ["M9", 509.960, 23.000], ["M9", 509.960, 25.000], ["M9", 509.960, 27.000], ["M9", 509.960, 29.000], ["M9", 509.960, 31.000], ["M9", 509.960, 33.000], ["M9", 509.960, 67.000], ["M9", 509.960, 69.000], ["M9", 509.960, 71.000], ["M9", 509.960, 73.000], ["M9", 509.960, 75.000], ["M9", 509.960, 77.000], ["M9", 509.960, 79.000], ["M9", 509.960, 81.000], ["M9", 509.960, 83.000], ["M9", 509.960, 117.000], ["M9", 509.960, 119.000], ["M9", 509.960, 121.000], ["M9", 509.960, 123.000], ["M9", 509.960, 125.000], ["M9", 509.960, 127.000], ["M9", 509.960, 129.000], ["M9", 509.960, 131.000], ["M9", 509.960, 133.000], ["M9", 509.960, 167.000], ["M9", 509.960, 169.000], ["M9", 509.960, 171.000], ["M9", 509.960, 173.000], ["M9", 509.960, 175.000], ["M9", 509.960, 177.000], ["M9", 509.960, 179.000], ["M9", 509.960, 181.000], ["M9", 509.960, 183.000], ["M9", 509.960, 217.000], ["M9", 509.960, 219.000], ["M9", 509.960, 221.000], ["M9", 509.960, 223.000], ["M9", 509.960, 225.000], ["M9", 509.960, 227.000], ["M9", 509.960, 229.000], ["M9", 509.960, 231.000], ["M9", 509.960, 233.000], ["M9", 509.960, 267.000], ["M9", 509.960, 269.000], ["M9", 509.960, 271.000], ["M9", 509.960, 273.000], ["M9", 509.960, 275.000], ["M9", 509.960, 277.000], ["M9", 509.960, 279.000], ["M9", 509.960, 281.000], ["M9", 509.960, 283.000], ["M9", 559.960, 17.000], ["M9", 559.960, 19.000], ["M9", 559.960, 21.000], ["M9", 559.960, 23.000], ["M9", 559.960, 25.000], ["M9", 559.960, 27.000], ["M9", 559.960, 29.000], ["M9", 559.960, 31.000], ["M9", 559.960, 33.000], ["M9", 559.960, 67.000], ["M9", 559.960, 69.000], ["M9", 559.960, 71.000], ["M9", 559.960, 73.000], ["M9", 559.960, 75.000], ["M9", 559.960, 77.000], ["M9", 559.960, 79.000], ["M9", 559.960, 81.000], ["M9", 559.960, 83.000], ["M9", 559.960, 117.000], ["M9", 559.960, 119.000], ["M9", 559.960, 121.000], ["M9", 559.960, 123.000], ["M9", 559.960, 125.000], ["M9", 559.960, 127.000], ["M9", 559.960, 129.000], ["M9", 559.960, 131.000], ["M9", 559.960, 133.000], ["M9", 559.960, 167.000], ["M9", 559.960, 169.000], ["M9", 559.960, 171.000], ["M9", 559.960, 173.000], ["M9", 559.960, 175.000], ["M9", 559.960, 177.000], ["M9", 559.960, 179.000], ["M9", 559.960, 181.000], ["M9", 559.960, 183.000], ["M9", 559.960, 217.000], ["M9", 559.960, 219.000], ["M9", 559.960, 221.000], ["M9", 559.960, 223.000], ["M9", 559.960, 225.000], ["M9", 559.960, 227.000], ["M9", 559.960, 229.000], ["M9", 559.960, 231.000], ["M9", 559.960, 233.000], ["M9", 559.960, 267.000], ["M9", 559.960, 269.000], ["M9", 559.960, 271.000], ["M9", 559.960, 273.000], ["M9", 559.960, 275.000], ["M9", 559.960, 277.000], ["M9", 559.960, 279.000], ["M9", 559.960, 281.000], ["M9", 559.960, 283.000]]
sources.VSS = [["M9", 32.160, 42.000], ["M9", 32.160, 44.000], ["M9", 32.160, 46.000], ["M9", 32.160, 48.000], ["M9", 32.160, 50.000], ["M9", 32.160, 52.000], ["M9", 32.160, 54.000], ["M9", 32.160, 56.000], ["M9", 32.160, 58.000], ["M9", 32.160, 92.000], ["M9", 32.160, 94.000], ["M9", 32.160, 96.000], ["M9", 32.160, 98.000], ["M9", 32.160, 100.000], ["M9", 32.160, 102.000], ["M9", 32.160, 104.000], ["M9", 32.160, 106.000], ["M9", 32.160, 108.000], ["M9", 32.160, 142.000], ["M9", 32.160, 144.000], ["M9", 32.160, 146.000], ["M9", 32.160, 148.000], ["M9", 32.160, 150.000], ["M9", 32.160, 152.000], ["M9", 32.160, 154.000], ["M9", 32.160, 156.000], ["M9", 32.160, 158.000], ["M9", 32.160, 192.000], ["M9", 32.160, 194.000], ["M9", 32.160, 196.000], ["M9", 32.160, 198.000], ["M9", 32.160, 200.000], ["M9", 32.160, 202.000], ["M9", 32.160, 204.000], ["M9", 32.160, 206.000], ["M9", 32.160, 208.000], ["M9", 32.160, 242.000], ["M9", 32.160, 244.000], ["M9", 32.160, 246.000], ["M9", 32.160, 248.000], ["M9", 32.160, 250.000], ["M9", 32.160, 252.000], ["M9", 32.160, 254.000], ["M9", 32.160, 256.000], ["M9", 32.160, 258.000], ["M9", 32.160, 292.000], ["M9", 32.160, 294.000], ["M9", 32.160, 296.000], ["M9", 32.160, 298.000], ["M9", 32.160, 300.000], ["M9", 32.160, 302.000], ["M9", 32.160, 304.000], ["M9", 32.160, 306.000], ["M9", 82.160, 42.000], ["M9", 82.160, 44.000], ["M9", 82.160, 46.000], ["M9", 82.160, 48.000], ["M9", 82.160, 50.000], ["M9", 82.160, 52.000], ["M9", 82.160, 54.000], ["M9", 82.160, 56.000], ["M9", 82.160, 58.000], ["M9", 82.160, 92.000], ["M9", 82.160, 94.000], ["M9", 82.160, 96.000], ["M9", 82.160, 98.000], ["M9", 82.160, 100.000], ["M9", 82.160, 102.000], ["M9", 82.160, 104.000], ["M9", 82.160, 106.000], ["M9", 82.160, 108.000], ["M9", 82.160, 142.000], ["M9", 82.160, 144.000], ["M9", 82.160, 146.000], ["M9", 82.160, 148.000], ["M9", 82.160, 150.000], ["M9", 82.160, 152.000], ["M9", 82.160, 154.000], ["M9", 82.160, 156.000], ["M9", 82.160, 158.000], ["M9", 82.160, 192.000], ["M9", 82.160, 194.000], ["M9", 82.160, 196.000], ["M9", 82.160, 198.000], ["M9", 82.160, 200.000], ["M9", 82.160, 202.000], ["M9", 82.160, 204.000], ["M9", 82.160, 206.000], ["M9", 82.160, 208.000], ["M9", 82.160, 242.000], ["M9", 82.160, 244.000], ["M9", 82.160, 246.000], ["M9", 82.160, 248.000], ["M9", 82.160, 250.000], ["M9", 82.160, 252.000], ["M9", 82.160, 254.000], ["M9", 82.160, 256.000], ["M9", 82.160, 258.000], ["M9", 82.160, 292.000], ["M9", 82.160, 294.000], ["M9", 82.160, 296.000], ["M9", 82.160, 298.000], ["M9", 82.160, 300.000], ["M9", 82.160, 302.000], ["M9", 82.160, 304.000], ["M9", 82.160, 306.000], ["M9", 132.160, 42.000], ["M9", 132.160, 44.000], ["M9", 132.160, 46.000], ["M9", 132.160, 48.000], ["M9", 132.160, 50.000], ["M9", 132.160, 52.000], ["M9", 132.160, 54.000], ["M9", 132.160, 56.000], ["M9", 132.160, 58.000], ["M9", 132.160, 92.000], ["M9", 132.160, 94.000], ["M9", 132.160, 96.000], ["M9", 132.160, 98.000], ["M9", 132.160, 100.000], ["M9", 132.160, 102.000], ["M9", 132.160, 104.000], ["M9", 132.160, 106.000], ["M9", 132.160, 108.000], ["M9", 132.160, 142.000], ["M9", 132.160, 144.000], ["M9", 132.160, 146.000], ["M9", 132.160, 148.000], ["M9", 132.160, 150.000], ["M9", 132.160, 152.000], ["M9", 132.160, 154.000], ["M9", 132.160, 156.000], ["M9", 132.160, 158.000], ["M9", 132.160, 192.000], ["M9", 132.160, 194.000], ["M9", 132.160, 196.000], ["M9", 132.160, 198.000], ["M9", 132.160, 200.000], ["M9", 132.160, 202.000], ["M9", 132.160, 204.000], ["M9", 132.160, 206.000], ["M9", 132.160, 208.000], ["M9", 132.160, 242.000], ["M9", 132.160, 244.000], ["M9", 132.160, 246.000], ["M9", 132.160, 248.000], ["M9", 132.160, 250.000], ["M9", 132.160, 252.000], ["M9", 132.160, 254.000], ["M9", 132.160, 256.000], ["M9", 132.160, 258.000], ["M9", 132.160, 292.000], ["M9", 132.160, 294.000], ["M9", 132.160, 296.000], ["M9", 132.160, 298.000], ["M9", 132.160, 300.000], ["M9", 132.160, 302.000], ["M9", 132.160, 304.000], ["M9", 132.160, 306.000], ["M9", 182.160, 42.000], ["M9", 182.160, 44.000], ["M9", 182.160, 46.000], ["M9", 182.160, 48.000], ["M9", 182.160, 50.000], ["M9", 182.160, 52.000], ["M9", 182.160, 54.000], ["M9", 182.160, 56.000], ["M9", 182.160, 58.000], ["M9", 182.160, 92.000], ["M9", 182.160, 94.000], ["M9", 182.160, 96.000], ["M9", 182.160, 98.000], ["M9", 182.160, 100.000], ["M9", 182.160, 102.000], ["M9", 182.160, 104.000], ["M9", 182.160, 106.000], ["M9", 182.160, 108.000], ["M9", 182.160, 142.000], ["M9", 182.160, 144.000], ["M9", 182.160, 146.000], ["M9", 182.160, 148.000], ["M9", 182.160, 150.000], ["M9", 182.160, 152.000], ["M9", 182.160, 154.000], ["M9", 182.160, 156.000], ["M9", 182.160, 158.000], ["M9", 182.160, 192.000], ["M9", 182.160, 194.000], ["M9", 182.160, 196.000], ["M9", 182.160, 198.000], ["M9", 182.160, 200.000], ["M9", 182.160, 202.000], ["M9", 182.160, 204.000], ["M9", 182.160, 206.000], ["M9", 182.160, 208.000], ["M9", 182.160, 242.000], ["M9", 182.160, 244.000], ["M9", 182.160, 246.000], ["M9", 182.160, 248.000], ["M9", 182.160, 250.000], ["M9", 182.160, 252.000], ["M9", 182.160, 254.000], ["M9", 182.160, 256.000], ["M9", 182.160, 258.000], ["M9", 182.160, 292.000], ["M9", 182.160, 294.000], ["M9", 182.160, 296.000], ["M9", 182.160, 298.000], ["M9", 182.160, 300.000], ["M9", 182.160, 302.000], ["M9", 182.160, 304.000], ["M9", 182.160, 306.000], ["M9", 232.160, 42.000], ["M9", 232.160, 44.000], ["M9", 232.160, 46.000], ["M9", 232.160, 48.000], ["M9", 232.160, 50.000], ["M9", 232.160, 52.000], ["M9", 232.160, 54.000], ["M9", 232.160, 56.000], ["M9", 232.160, 58.000], ["M9", 232.160, 92.000], ["M9", 232.160, 94.000], ["M9", 232.160, 96.000], ["M9", 232.160, 98.000], ["M9", 232.160, 100.000], ["M9", 232.160, 102.000], ["M9", 232.160, 104.000], ["M9", 232.160, 106.000], ["M9", 232.160, 108.000], ["M9", 232.160, 142.000], ["M9", 232.160, 144.000], ["M9", 232.160, 146.000], ["M9", 232.160, 148.000], ["M9", 232.160, 150.000], ["M9", 232.160, 152.000], ["M9", 232.160, 154.000], ["M9", 232.160, 156.000], ["M9", 232.160, 158.000], ["M9", 232.160, 192.000], ["M9", 232.160, 194.000], ["M9", 232.160, 196.000], ["M9", 232.160, 198.000], ["M9", 232.160, 200.000], ["M9", 232.160, 202.000], ["M9", 232.160, 204.000], ["M9", 232.160, 206.000], ["M9", 232.160, 208.000], ["M9", 232.160, 242.000], ["M9", 232.160, 244.000], ["M9", 232.160, 246.000], ["M9", 232.160, 248.000], ["M9", 232.160, 250.000], ["M9", 232.160, 252.000], ["M9", 232.160, 254.000], ["M9", 232.160, 256.000], ["M9", 232.160, 258.000], ["M9", 232.160, 292.000], ["M9", 232.160, 294.000], ["M9", 232.160, 296.000], ["M9", 232.160, 298.000], ["M9", 232.160, 300.000], ["M9", 232.160, 302.000], ["M9", 232.160, 304.000], ["M9", 232.160, 306.000], ["M9", 282.160, 42.000], ["M9", 282.160, 44.000], ["M9", 282.160, 46.000], ["M9", 282.160, 48.000], ["M9", 282.160, 50.000], ["M9", 282.160, 52.000], ["M9", 282.160, 54.000], ["M9", 282.160, 56.000], ["M9", 282.160, 58.000], ["M9", 282.160, 92.000], ["M9", 282.160, 94.000], ["M9", 282.160, 96.000], ["M9", 282.160, 98.000], ["M9", 282.160, 100.000], ["M9", 282.160, 102.000], ["M9", 282.160, 104.000], ["M9", 282.160, 106.000], ["M9", 282.160, 108.000], ["M9", 282.160, 142.000], ["M9", 282.160, 144.000], ["M9", 282.160, 146.000], ["M9", 282.160, 148.000], ["M9", 282.160, 150.000], ["M9", 282.160, 152.000], ["M9", 282.160, 154.000], ["M9", 282.160, 156.000], ["M9", 282.160, 158.000], ["M9", 282.160, 192.000], ["M9", 282.160, 194.000], ["M9", 282.160, 196.000], ["M9", 282.160, 198.000], ["M9", 282.160, 200.000], ["M9", 282.160, 202.000], ["M9", 282.160, 204.000], ["M9", 282.160, 206.000], ["M9", 282.160, 208.000], ["M9", 282.160, 242.000], ["M9", 282.160, 244.000], ["M9", 282.160, 246.000], ["M9", 282.160, 248.000], ["M9", 282.160, 250.000], ["M9", 282.160, 252.000], ["M9", 282.160, 254.000], ["M9", 282.160, 256.000], ["M9", 282.160, 258.000], ["M9", 282.160, 292.000], ["M9", 282.160, 294.000], ["M9", 282.160, 296.000], ["M9", 282.160, 298.000], ["M9", 282.160, 300.000], ["M9", 282.160, 302.000], ["M9", 282.160, 304.000], ["M9", 282.160, 306.000], ["M9", 332.160, 42.000], ["M9", 332.160, 44.000], ["M9", 332.160, 46.000], ["M9", 332.160, 48.000], ["M9", 332.160, 50.000], ["M9", 332.160, 52.000], ["M9", 332.160, 54.000], ["M9", 332.160, 56.000], ["M9", 332.160, 58.000], ["M9", 332.160, 92.000], ["M9", 332.160, 94.000], ["M9", 332.160, 96.000], ["M9", 332.160, 98.000], ["M9", 332.160, 100.000], ["M9", 332.160, 102.000], ["M9", 332.160, 104.000], ["M9", 332.160, 106.000], ["M9", 332.160, 108.000], ["M9", 332.160, 142.000], ["M9", 332.160, 144.000], ["M9", 332.160, 146.000], ["M9", 332.160, 148.000], ["M9", 332.160, 150.000], ["M9", 332.160, 152.000], ["M9", 332.160, 154.000], ["M9", 332.160, 156.000], ["M9", 332.160, 158.000], ["M9", 332.160, 192.000], ["M9", 332.160, 194.000], ["M9", 332.160, 196.000], ["M9", 332.160, 198.000], ["M9", 332.160, 200.000], ["M9", 332.160, 202.000], ["M9", 332.160, 204.000], ["M9", 332.160, 206.000], ["M9", 332.160, 208.000], ["M9", 332.160, 242.000], ["M9", 332.160, 244.000], ["M9", 332.160, 246.000], ["M9", 332.160, 248.000], ["M9", 332.160, 250.000], ["M9", 332.160, 252.000], ["M9", 332.160, 254.000], ["M9", 332.160, 256.000], ["M9", 332.160, 258.000], ["M9", 332.160, 292.000], ["M9", 332.160, 294.000], ["M9", 332.160, 296.000], ["M9", 332.160, 298.000], ["M9", 332.160, 300.000], ["M9", 332.160, 302.000], ["M9", 332.160, 304.000], ["M9", 332.160, 306.000], ["M9", 382.160, 42.000], ["M9", 382.160, 44.000], ["M9", 382.160, 46.000], ["M9", 382.160, 48.000], ["M9", 382.160, 50.000], ["M9", 382.160, 52.000], ["M9", 382.160, 54.000], ["M9", 382.160, 56.000], ["M9", 382.160, 58.000], ["M9", 382.160, 92.000], ["M9", 382.160, 94.000], ["M9", 382.160, 96.000], ["M9", 382.160, 98.000], ["M9", 382.160, 100.000], ["M9", 382.160, 102.000], ["M9", 382.160, 104.000], ["M9", 382.160, 106.000], ["M9", 382.160, 108.000], ["M9", 382.160, 142.000], ["M9", 382.160, 144.000], ["M9", 382.160, 146.000], ["M9", 382.160, 148.000], ["M9", 382.160, 150.000], ["M9", 382.160, 152.000], ["M9", 382.160, 154.000], ["M9", 382.160, 156.000], ["M9", 382.160, 158.000], ["M9", 382.160, 192.000], ["M9", 382.160, 194.000], ["M9", 382.160, 196.000], ["M9", 382.160, 198.000], ["M9", 382.160, 200.000], ["M9", 382.160, 202.000], ["M9", 382.160, 204.000], ["M9", 382.160, 206.000], ["M9", 382.160, 208.000], ["M9", 382.160, 242.000], ["M9", 382.160, 244.000], ["M9", 382.160, 246.000], ["M9", 382.160, 248.000], ["M9", 382.160, 250.000], ["M9", 382.160, 252.000], ["M9", 382.160, 254.000], ["M9", 382.160, 256.000], ["M9", 382.160, 258.000], ["M9", 382.160, 292.000], ["M9", 382.160, 294.000], ["M9", 382.160, 296.000], ["M9", 382.160, 298.000], ["M9", 382.160, 300.000], ["M9", 382.160, 302.000], ["M9", 382.160, 304.000], ["M9", 382.160, 306.000], ["M9", 432.160, 42.000], ["M9", 432.160, 44.000], ["M9", 432.160, 46.000], ["M9", 432.160, 48.000], ["M9", 432.160, 50.000], ["M9", 432.160, 52.000], ["M9", 432.160, 54.000], ["M9", 432.160, 56.000], ["M9", 432.160, 58.000], ["M9", 432.160, 92.000], ["M9", 432.160, 94.000], ["M9", 432.160, 96.000], ["M9", 432.160, 98.000], ["M9", 432.160, 100.000], ["M9", 432.160, 102.000], ["M9", 432.160, 104.000], ["M9", 432.160, 106.000], ["M9", 432.160, 108.000], ["M9", 432.160, 142.000], ["M9", 432.160, 144.000], ["M9", 432.160, 146.000], ["M9", 432.160, 148.000], ["M9", 432.160, 150.000], ["M9", 432.160, 152.000], ["M9", 432.160, 154.000], ["M9", 432.160, 156.000], ["M9", 432.160, 158.000], ["M9", 432.160, 192.000], ["M9", 432.160, 194.000], ["M9", 432.160, 196.000], ["M9", 432.160, 198.000], ["M9", 432.160, 200.000], ["M9", 432.160, 202.000], ["M9", 432.160, 204.000], ["M9", 432.160, 206.000], ["M9", 432.160, 208.000], ["M9", 432.160, 242.000], ["M9", 432.160, 244.000], ["M9", 432.160, 246.000], ["M9", 432.160, 248.000], ["M9", 432.160, 250.000], ["M9", 432.160, 252.000], ["M9", 432.160, 254.000], ["M9", 432.160, 256.000], ["M9", 432.160, 258.000], ["M9", 432.160, 292.000], ["M9", 432.160, 294.000], ["M9", 432.160, 296.000], ["M9", 432.160, 298.000], ["M9", 432.160, 300.000], ["M9", 432.160, 302.000], ["M9", 432.160, 304.000], ["M9", 432.160, 306.000], ["M9", 482.160, 42.000], ["M9", 482.160, 44.000], ["M9", 482.160, 46.000], ["M9", 482.160, 48.000], ["M9", 482.160, 50.000], ["M9", 482.160, 52.000], ["M9", 482.160, 54.000], ["M9", 482.160, 56.000], ["M9", 482.160, 58.000], ["M9", 482.160, 92.000], ["M9", 482.160, 94.000], ["M9", 482.160, 96.000], ["M9", 482.160, 98.000], ["M9", 482.160, 100.000], ["M9", 482.160, 102.000], ["M9", 482.160, 104.000], ["M9", 482.160, 106.000], ["M9", 482.160, 108.000], ["M9", 482.160, 142.000], ["M9", 482.160, 144.000], ["M9", 482.160, 146.000], ["M9", 482.160, 148.000], ["M9", 482.160, 150.000], ["M9", 482.160, 152.000], ["M9", 482.160, 154.000], ["M9", 482.160, 156.000], ["M9", 482.160, 158.000], ["M9", 482.160, 192.000], ["M9", 482.160, 194.000], ["M9", 482.160, 196.000], ["M9", 482.160, 198.000], ["M9", 482.160, 200.000], ["M9", 482.160, 202.000], ["M9", 482.160, 204.000], ["M9", 482.160, 206.000], ["M9", 482.160, 208.000], ["M9", 482.160, 242.000], ["M9", 482.160, 244.000], ["M9", 482.160, 246.000], ["M9", 482.160, 248.000], ["M9", 482.160, 250.000], ["M9", 482.160, 252.000], ["M9", 482.160, 254.000], ["M9", 482.160, 256.000], ["M9", 482.160, 258.000], ["M9", 482.160, 292.000], ["M9", 482.160, 294.000], ["M9", 482.160, 296.000], ["M9", 482.160, 298.000], ["M9", 482.160, 300.000], ["M9", 482.160, 302.000], ["M9", 482.160, 304.000], ["M9", 482.160, 306.000], ["M9", 532.160, 42.000], ["M9", 532.160, 44.000], ["M9", 532.160, 46.000], ["M9", 532.160, 48.000], ["M9", 532.160, 50.000], ["M9", 532.160, 52.000], ["M9", 532.160, 54.000], ["M9", 532.160, 56.000], ["M9", 532.160, 58.000], ["M9", 532.160, 92.000], ["M9", 532.160, 94.000], ["M9", 532.160, 96.000], ["M9", 532.160, 98.000], ["M9", 532.160, 100.000], ["M9", 532.160, 102.000], ["M9", 532.160, 104.000], ["M9", 532.160, 106.000], ["M9", 532.160, 108.000], ["M9", 532.160, 142.000], ["M9", 532.160, 144.000], ["M9", 532.160, 146.000], ["M9", 532.160, 148.000], ["M9", 532.160, 150.000], ["M9", 532.160, 152.000], ["M9", 532.160, 154.000], ["M9", 532.160, 156.000], ["M9", 532.160, 158.000], ["M9", 532.160, 192.000], ["M9", 532.160, 194.000], ["M9", 532.160, 196.000], ["M9", 532.160, 198.000], ["M9", 532.160, 200.000], ["M9", 532.160, 202.000], ["M9", 532.160, 204.000], ["M9", 532.160, 206.000], ["M9", 532.160, 208.000], ["M9", 532.160, 242.000], ["M9", 532.160, 244.000], ["M9", 532.160, 246.000], ["M9", 532.160, 248.000], ["M9", 532.160, 250.000], ["M9", 532.160, 252.000], ["M9", 532.160, 254.000], ["M9", 532.160, 256.000], ["M9", 532.160, 258.000], ["M9", 532.160, 292.000], ["M9", 532.160, 294.000], ["M9", 532.160, 296.000], ["M9", 532.160, 298.000], ["M9", 532.160, 300.000], ["M9", 532.160, 302.000], ["M9", 532.160, 304.000], ["M9", 532.160, 306.000], ["M9", 582.160, 42.000], ["M9", 582.160, 44.000], ["M9", 582.160, 46.000], ["M9", 582.160, 48.000], ["M9", 582.160, 50.000], ["M9", 582.160, 52.000], ["M9", 582.160, 54.000], ["M9", 582.160, 56.000], ["M9", 582.160, 58.000], ["M9", 582.160, 92.000], ["M9", 582.160, 94.000], ["M9", 582.160, 96.000], ["M9", 582.160, 98.000], ["M9", 582.160, 100.000], ["M9", 582.160, 102.000], ["M9", 582.160, 104.000], ["M9", 582.160, 106.000], ["M9", 582.160, 108.000], ["M9", 582.160, 142.000], ["M9", 582.160, 144.000], ["M9", 582.160, 146.000], ["M9", 582.160, 148.000], ["M9", 582.160, 150.000], ["M9", 582.160, 152.000], ["M9", 582.160, 154.000], ["M9", 582.160, 156.000], ["M9", 582.160, 158.000], ["M9", 582.160, 192.000], ["M9", 582.160, 194.000], ["M9", 582.160, 196.000], ["M9", 582.160, 198.000], ["M9", 582.160, 200.000], ["M9", 582.160, 202.000], ["M9", 582.160, 204.000], ["M9", 582.160, 206.000], ["M9", 582.160, 208.000], ["M9", 582.160, 242.000], ["M9", 582.160, 244.000], ["M9", 582.160, 246.000], ["M9", 582.160, 248.000], ["M9", 582.160, 250.000], ["M9", 582.160, 252.000], ["M9", 582.160, 254.000], ["M9", 582.160, 256.000], ["M9", 582.160, 258.000], ["M9", 582.160, 292.000], ["M9", 582.160, 294.000], ["M9", 582.160, 296.000], ["M9", 582.160, 298.000], ["M9", 582.160, 300.000], ["M9", 582.160, 302.000], ["M9", 582.160, 304.000], ["M9", 582.160, 306.000]]
