Global-route congestion at the lane tiles
=========================================

The first route of the full design (clock trees built, setup +0.31 ns, hold +0.10 ns after the tree) stopped in global route with GRT-0116: 4,296 tracks of overflow, up to 151% at (248, 359) um, the east edge of the lane tiles. With every layer adjustment near zero 647 tracks still overflowed, so routing settings could not cure it.

Diagnosis. The lane fences held only cells whose names start with ``u_laneN.``, which after synthesis are the 317 flip-flops of each lane. Synthesis names the gates without their module, so each lane's 16-to-1 read multiplexers (the buffer words into the deskew register) were placed in a dense strip just outside the fence, where all of them met the fence's wires.

A run with loose guide regions instead of fences still routed with 1,630 gcell edges over the held-back capacity (233 tracks even at zero adjustment) and was rejected.

Fix. The floorplan adds to each fence every gate whose inputs all come from cells already in it, repeated until nothing more joins: 576 to 592 gates per lane and 26 in the register port.

==========================  ======================  ==================
figure                      fences of flops only    fences with gates
==========================  ======================  ==================
global route                GRT-0116, stopped       0 overflow
worst congestion            151%                    6 edges over the held-back capacity, with free tracks
detailed route violations   not reached             0
==========================  ======================  ==================
