# Feed points of the chip's grid on the M9 straps, 50 um apart on each
# rail, as the integration notes state. Written by scripts/feed_points.py
# from the final DEF; make check-feed fails when this file is out of date.
[power]
sources.VDD = [["M9", 9.160, 15.020], ["M9", 9.160, 65.020], ["M9", 9.160, 115.020], ["M9", 9.160, 165.020], ["M9", 9.160, 215.020], ["M9", 59.160, 15.020], ["M9", 59.160, 65.020], ["M9", 59.160, 115.020], ["M9", 59.160, 165.020], ["M9", 59.160, 215.020], ["M9", 109.160, 15.020], ["M9", 109.160, 65.020], ["M9", 109.160, 115.020], ["M9", 109.160, 165.020], ["M9", 109.160, 215.020], ["M9", 159.160, 15.020], ["M9", 159.160, 65.020], ["M9", 159.160, 115.020], ["M9", 159.160, 165.020], ["M9", 159.160, 215.020], ["M9", 209.160, 15.020], ["M9", 209.160, 65.020], ["M9", 209.160, 115.020], ["M9", 209.160, 165.020], ["M9", 209.160, 215.020], ["M9", 259.160, 15.020], ["M9", 259.160, 65.020], ["M9", 259.160, 115.020], ["M9", 259.160, 165.020], ["M9", 259.160, 215.020], ["M9", 309.160, 15.020], ["M9", 309.160, 65.020], ["M9", 309.160, 115.020], ["M9", 309.160, 165.020], ["M9", 309.160, 215.020]]
sources.VSS = [["M9", 34.160, 15.020], ["M9", 34.160, 65.020], ["M9", 34.160, 115.020], ["M9", 34.160, 165.020], ["M9", 34.160, 215.020], ["M9", 84.160, 15.020], ["M9", 84.160, 65.020], ["M9", 84.160, 115.020], ["M9", 84.160, 165.020], ["M9", 84.160, 215.020], ["M9", 134.160, 15.020], ["M9", 134.160, 65.020], ["M9", 134.160, 115.020], ["M9", 134.160, 165.020], ["M9", 134.160, 215.020], ["M9", 184.160, 15.020], ["M9", 184.160, 65.020], ["M9", 184.160, 115.020], ["M9", 184.160, 165.020], ["M9", 184.160, 215.020], ["M9", 234.160, 15.020], ["M9", 234.160, 65.020], ["M9", 234.160, 115.020], ["M9", 234.160, 165.020], ["M9", 234.160, 215.020], ["M9", 284.160, 15.020], ["M9", 284.160, 65.020], ["M9", 284.160, 115.020], ["M9", 284.160, 165.020], ["M9", 284.160, 215.020], ["M9", 334.160, 15.020], ["M9", 334.160, 65.020], ["M9", 334.160, 115.020], ["M9", 334.160, 165.020], ["M9", 334.160, 215.020]]
