Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 7
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.2

Metal 1 RESOVER 0
DIST count 2 width 0.2
0 0 0 0.00044
0.42 0 0 0.00044
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.2

Metal 1 OVER 0
DIST count 2 width 0.2
0.21 0.000117 1.62e-05 0.00022
2.52 0 4.08e-05 0.00022
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.2

Metal 1 UNDER 7
DIST count 2 width 0.2
0.21 0.000120 1.70e-05 0.00022
2.52 0 4.50e-05 0.00022
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.2

Metal 2 RESOVER 0
DIST count 2 width 0.2
0 0 0 0.00044
0.42 0 0 0.00044
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 0
DIST count 2 width 0.2
0.21 0.000117 1.62e-05 0.00022
2.52 0 4.08e-05 0.00022
END DIST

Metal 2 UNDER
WIDTH Table 1 entries:  0.2

Metal 2 UNDER 7
DIST count 2 width 0.2
0.21 0.000120 1.70e-05 0.00022
2.52 0 4.50e-05 0.00022
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.2

Metal 3 RESOVER 0
DIST count 2 width 0.2
0 0 0 0.00044
0.42 0 0 0.00044
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.2

Metal 3 OVER 0
DIST count 2 width 0.2
0.21 0.000117 1.62e-05 0.00022
2.52 0 4.08e-05 0.00022
END DIST

Metal 3 UNDER
WIDTH Table 1 entries:  0.2

Metal 3 UNDER 7
DIST count 2 width 0.2
0.21 0.000120 1.70e-05 0.00022
2.52 0 4.50e-05 0.00022
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.2

Metal 5 RESOVER 0
DIST count 2 width 0.2
0 0 0 0.00044
0.42 0 0 0.00044
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.2

Metal 5 OVER 0
DIST count 2 width 0.2
0.21 0.000117 1.62e-05 0.00022
2.52 0 4.08e-05 0.00022
END DIST

Metal 5 UNDER
WIDTH Table 1 entries:  0.2

Metal 5 UNDER 7
DIST count 2 width 0.2
0.21 0.000120 1.70e-05 0.00022
2.52 0 4.50e-05 0.00022
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  0.2

Metal 6 RESOVER 0
DIST count 2 width 0.2
0 0 0 0.00044
0.42 0 0 0.00044
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.2

Metal 6 OVER 0
DIST count 2 width 0.2
0.21 0.000117 1.62e-05 0.00022
2.52 0 4.08e-05 0.00022
END DIST

Metal 6 UNDER
WIDTH Table 1 entries:  0.2

Metal 6 UNDER 7
DIST count 2 width 0.2
0.21 0.000120 1.70e-05 0.00022
2.52 0 4.50e-05 0.00022
END DIST

Metal 7 RESOVER
WIDTH Table 1 entries:  0.2

Metal 7 RESOVER 0
DIST count 2 width 0.2
0 0 0 0.00044
0.42 0 0 0.00044
END DIST

Metal 7 OVER
WIDTH Table 1 entries:  0.2

Metal 7 OVER 0
DIST count 2 width 0.2
0.21 0.000117 1.62e-05 0.00022
2.52 0 4.08e-05 0.00022
END DIST

END DensityModel 0
