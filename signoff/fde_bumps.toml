# the chip's power bumps, as releases 1.0 to 1.3.1 feed their grid: an
# area array with each supply at a 40 um pitch, the VSS array 25 um east of
# and 20 um above the VDD array, each landing on the nearest M9 strap of
# its net
[power]
mode = "func"
sources.VDD = [["M9", 9.16, 10.0], ["M9", 9.16, 50.0], ["M9", 49.16, 10.0], ["M9", 49.16, 50.0], ["M9", 89.16, 10.0], ["M9", 89.16, 50.0], ["M9", 129.16, 10.0], ["M9", 129.16, 50.0], ["M9", 169.16, 10.0], ["M9", 169.16, 50.0], ["M9", 209.16, 10.0], ["M9", 209.16, 50.0], ["M9", 249.16, 10.0], ["M9", 249.16, 50.0], ["M9", 289.16, 10.0], ["M9", 289.16, 50.0]]
sources.VSS = [["M9", 34.16, 30.0], ["M9", 34.16, 70.0], ["M9", 74.16, 30.0], ["M9", 74.16, 70.0], ["M9", 114.16, 30.0], ["M9", 114.16, 70.0], ["M9", 154.16, 30.0], ["M9", 154.16, 70.0], ["M9", 194.16, 30.0], ["M9", 194.16, 70.0], ["M9", 234.16, 30.0], ["M9", 234.16, 70.0], ["M9", 274.16, 30.0], ["M9", 274.16, 70.0], ["M9", 314.16, 30.0], ["M9", 314.16, 70.0]]
