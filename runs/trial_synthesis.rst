Trial synthesis and the choice of LANES
=======================================

The planned size is 51,000 cells, and LANES takes the value whose logic cell
count lies nearer it. Both values were synthesized with the flow's settings
(``make synth LANES=2`` and ``LANES=1``, ASAP7 LVT and SLVT, empty adder
map, ``-booth``, ``flow/cell_count.py`` on ``1_2_yosys.v``) on the RTL of
commit 12bab7a.

.. table:: Cell counts

   ================== ========== ==========
   figure             LANES = 2  LANES = 1
   ================== ========== ==========
   all cells          62,898     38,972
   logic cells        60,012     35,928
   buffers and ties   2,886      3,044
   flip-flops         6,217      4,358
   clock gates        68         44
   cell area (um2)    6,684.6    4,119.6
   distance to 51,000 9,012      15,072
   ================== ========== ==========

LANES = 2 lies nearer and is kept, so the product keeps its 2.0 Gpixel/s.
The count is 18% over the estimate. Each lane is about 25,000 cells against
the plan's 20,000, half of it in the flare multipliers. The specification's
ceiling (1.5 times 102,000) is far away, and the count is reported against
51,000 in the README.
