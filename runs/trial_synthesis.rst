Trial synthesis and the choice of LANES
=======================================

The planned size is 51,000 cells, and LANES takes the value whose logic cell
count lies nearer it. Both values were synthesized with the flow's settings
(``make synth LANES=2`` and ``LANES=1``, ASAP7 LVT and SLVT, empty adder
map, ``-booth``, ``flow/cell_count.py`` on ``1_2_yosys.v``) on the RTL of
commit 4e15205, which has the register copies of *Placement at 1.0 GHz*.

.. table:: Cell counts

   ================== ========== ==========
   figure             LANES = 2  LANES = 1
   ================== ========== ==========
   all cells          68,892     38,345
   logic cells        63,927     35,622
   buffers and ties   4,965      2,723
   flip-flops         7,039      4,358
   clock gates        67         43
   cell area (um2)    7,193.9    4,090.6
   distance to 51,000 12,927     15,378
   ================== ========== ==========

LANES = 2 lies nearer and is kept, so the product keeps its 2.0 Gpixel/s.
The count is 25% over the estimate. Each lane is about 29,000 cells against
the plan's 20,000, half of it in the flare multipliers, and Booth encoding
and the register copies each added a few percent. An earlier synthesis of
the RTL before those changes gave 60,012 and 35,928, with the same choice.
The specification's ceiling (1.5 times 102,000) is far away, and the count
is reported against 51,000 in the README.
