run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
layout-r2,uncommitted,place,-7.1,-7.1,-12.2,0.100,,11297,outline 173.93 x 114.48 at 55.2%; scan ports constrained in a copy of func.sdc
layout-r3,6c637d1,place,40.7,0,-12.4,0.099,,11295,outline 171.72 x 114.48 at 56.0%; scan ports constrained in a copy of func.sdc
layout-r4,1ed303a,place,41.5,0,-12.2,0.099,,11303,equal logic strips west of the accumulator banks; trial global route 17.9% with no overflow; scan ports constrained in a copy of func.sdc
layout-r5,cf56b9d,place,,,,,,,stops at the check after placement: 32 scan ports unconstrained in func.sdc
layout-r7,b26a351,place,43.5,0,-12.2,0.099,,11303,M5 straps at 1.08 um over the banks: static drop 1.22% VDD and 1.12% VSS (1.83 and 1.69 in r4); scan ports constrained in a copy of func.sdc
layout-r8,2bec031,place,57.7,0,-12.1,0.099,,11255,new netlist of 46,216 cells at 55.7%; trial global route 17.7% with no overflow; static drop 1.22% VDD and 1.16% VSS; scan ports constrained in a copy of func.sdc
layout-r9,a1ff934,place,57.7,0,-12.1,0.099,,11255,committed func.sdc with scan port budgets: the check after placement passes; same as r8 otherwise
