`define PIM_MAC_UNITS 1
