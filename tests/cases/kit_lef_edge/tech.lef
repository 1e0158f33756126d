VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  CAPACITANCE CPERSQDIST 2.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal1

LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  CAPACITANCE CPERSQDIST 2.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  CAPACITANCE CPERSQDIST 2.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal3

LAYER Metal4
  TYPE ROUTING ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  CAPACITANCE CPERSQDIST 2.0E-05 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  CAPACITANCE CPERSQDIST 2.0E-05 ;
  EDGECAPACITANCE 4.0E-05 ;
END Metal5

END LIBRARY
