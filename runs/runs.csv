run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit or note
rx_section_01,rx_section,final and GDS,0.73,0.00,-1.134,0,0,511478,flow uncommitted on 77d372a; WNS from the flow; hold is sign-off's shift slow; drc is the router's
rx_section_02,rx_section,final and GDS,0.898,0.00,0.038,0,0,525347,flow uncommitted on b29fd60; netlist rebuilt; sign-off subset passes
rx_section_03,rx_section,full sign-off,0.898,0.00,0.038,0,0,525347,run 02 layout; drc and lvs pass; fails structure gatesim power ir record
