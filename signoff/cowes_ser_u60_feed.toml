# Feed points of the chip's grid on the M9 straps, 50 um apart on each
# rail, as the integration notes state. Written by scripts/feed_points.py
# from the final DEF; make check-feed fails when this file is out of date.
[power]
sources.VDD = [["M9", 9.160, 6.515], ["M9", 9.160, 56.515], ["M9", 9.160, 106.515], ["M9", 9.160, 156.515], ["M9", 9.160, 206.515], ["M9", 49.160, 6.515], ["M9", 49.160, 56.515], ["M9", 49.160, 106.515], ["M9", 49.160, 156.515], ["M9", 49.160, 206.515], ["M9", 99.160, 6.515], ["M9", 99.160, 56.515], ["M9", 99.160, 106.515], ["M9", 99.160, 156.515], ["M9", 99.160, 206.515], ["M9", 149.160, 6.515], ["M9", 149.160, 56.515], ["M9", 149.160, 106.515], ["M9", 149.160, 156.515], ["M9", 149.160, 206.515], ["M9", 199.160, 6.515], ["M9", 199.160, 56.515], ["M9", 199.160, 106.515], ["M9", 199.160, 156.515], ["M9", 199.160, 206.515], ["M9", 249.160, 6.515], ["M9", 249.160, 56.515], ["M9", 249.160, 106.515], ["M9", 249.160, 156.515], ["M9", 249.160, 206.515], ["M9", 299.160, 6.515], ["M9", 299.160, 56.515], ["M9", 299.160, 106.515], ["M9", 299.160, 156.515], ["M9", 299.160, 206.515]]
sources.VSS = [["M9", 24.160, 6.515], ["M9", 24.160, 56.515], ["M9", 24.160, 106.515], ["M9", 24.160, 156.515], ["M9", 24.160, 206.515], ["M9", 74.160, 6.515], ["M9", 74.160, 56.515], ["M9", 74.160, 106.515], ["M9", 74.160, 156.515], ["M9", 74.160, 206.515], ["M9", 124.160, 6.515], ["M9", 124.160, 56.515], ["M9", 124.160, 106.515], ["M9", 124.160, 156.515], ["M9", 124.160, 206.515], ["M9", 174.160, 6.515], ["M9", 174.160, 56.515], ["M9", 174.160, 106.515], ["M9", 174.160, 156.515], ["M9", 174.160, 206.515], ["M9", 224.160, 6.515], ["M9", 224.160, 56.515], ["M9", 224.160, 106.515], ["M9", 224.160, 156.515], ["M9", 224.160, 206.515], ["M9", 274.160, 6.515], ["M9", 274.160, 56.515], ["M9", 274.160, 106.515], ["M9", 274.160, 156.515], ["M9", 274.160, 206.515], ["M9", 314.160, 6.515], ["M9", 314.160, 56.515], ["M9", 314.160, 106.515], ["M9", 314.160, 156.515], ["M9", 314.160, 206.515]]
