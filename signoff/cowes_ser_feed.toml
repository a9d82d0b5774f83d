# Feed points of the chip's grid on the M9 straps, 50 um apart on each
# rail, as the integration notes state. Written by scripts/feed_points.py
# from the final DEF; make check-feed fails when this file is out of date.
[power]
sources.VDD = [["M9", 16.160, 25.000], ["M9", 16.160, 75.000], ["M9", 16.160, 125.000], ["M9", 16.160, 175.000], ["M9", 16.160, 225.000], ["M9", 76.160, 25.000], ["M9", 76.160, 75.000], ["M9", 76.160, 125.000], ["M9", 76.160, 175.000], ["M9", 76.160, 225.000], ["M9", 116.160, 25.000], ["M9", 116.160, 75.000], ["M9", 116.160, 125.000], ["M9", 116.160, 175.000], ["M9", 116.160, 225.000], ["M9", 176.160, 25.000], ["M9", 176.160, 75.000], ["M9", 176.160, 125.000], ["M9", 176.160, 175.000], ["M9", 176.160, 225.000], ["M9", 216.160, 25.000], ["M9", 216.160, 75.000], ["M9", 216.160, 125.000], ["M9", 216.160, 175.000], ["M9", 216.160, 225.000], ["M9", 276.160, 25.000], ["M9", 276.160, 75.000], ["M9", 276.160, 125.000], ["M9", 276.160, 175.000], ["M9", 276.160, 225.000], ["M9", 316.160, 25.000], ["M9", 316.160, 75.000], ["M9", 316.160, 125.000], ["M9", 316.160, 175.000], ["M9", 316.160, 225.000]]
sources.VSS = [["M9", 46.160, 50.000], ["M9", 46.160, 100.000], ["M9", 46.160, 150.000], ["M9", 46.160, 200.000], ["M9", 106.160, 50.000], ["M9", 106.160, 100.000], ["M9", 106.160, 150.000], ["M9", 106.160, 200.000], ["M9", 146.160, 50.000], ["M9", 146.160, 100.000], ["M9", 146.160, 150.000], ["M9", 146.160, 200.000], ["M9", 206.160, 50.000], ["M9", 206.160, 100.000], ["M9", 206.160, 150.000], ["M9", 206.160, 200.000], ["M9", 246.160, 50.000], ["M9", 246.160, 100.000], ["M9", 246.160, 150.000], ["M9", 246.160, 200.000], ["M9", 306.160, 50.000], ["M9", 306.160, 100.000], ["M9", 306.160, 150.000], ["M9", 306.160, 200.000]]
