Kit-update ECO
==============

The updated kit bans every AOI and OAI cell with a three-input group and the
INVxp33 and INVxp67 inverters, in every Vt, and raises wire capacitance by
10% on M1 to M4 and 5% on M5 to M7. The ECO starts from the frozen signed-off
database (``build/flow/eco/results/6_final.odb``, commit 02fe3cb) and its
SDC, and leaves the outline, the macros, the pins and every other cell where
they were. Every run below used 8 threads and ``OR_SEED`` 1. All figures
except the sign-off's come from the flow's own timing of each database, with
parasitics extracted from its wires by the updated rules in a session that
writes no database.

Updated kit
-----------

``flow/kit/update_kit.py`` writes ``build/kit/`` from the installed platform
at build time (``make kit``). It removes 22 masters in each of LVT and SLVT
from the cell LEF and from the SS, TT and FF Liberty, and scales coupling and
fringe capacitance of the extraction rules and the layer capacitance of
``setRC.tcl``::

   lef asap7sc7p5t_28_L_1x_220121a.lef: 22 of 212 macros removed
   setRC M2 capacitance 1.84542e-01 -> 2.02996e-01 pF/um (x1.10)
   setRC M5 capacitance 1.71593e-01 -> 1.80173e-01 pF/um (x1.05)
   rcx Metal 2: coupling and fringe of 244 rows x1.10
   rcx Metal 5: coupling and fringe of 352 rows x1.05
   replacements: 22 LVT masters match their banned cell on every input

The last line is the script's check of ``flow/update/replacements.txt``: each
banned master's Liberty function is compared with its replacement and helper
gates on every input combination. ``make test-kit`` shows the script stopping
on a ``setRC.tcl`` without M3, a Liberty without OAI31xp33 and a table row
with the wrong helper gate.

Banned instances
----------------

The frozen database held 6,353 banned instances. Each three-input group keeps
one input on a two-input group of the replacement and takes the other two
through an AND2 (AOI) or OR2 (OAI) helper; the baseline run ranks the inputs
of each group by setup slack at raised capacitance, and the least-slack input
stays on the direct pin. Every replacement is no wider than its banned cell,
so it keeps the banned cell's name and place; only the 2,529 helpers were
legalized into free sites.

.. table:: Banned instances by master, frozen database and after the ECO

   ====================== ============ ==== ============ ============
   banned master          frozen       ECO  replacement  helper gates
   ====================== ============ ==== ============ ============
   INVxp33 (L / SL)       3,190 / 206  0    INVx1        none
   INVxp67 (L / SL)       382 / 55     0    INVx1        none
   OAI311xp33 (L / SL)    720 / 21     0    OAI211xp5    OR2x2
   OAI31xp33 (L / SL)     427 / 62     0    OAI21xp5     OR2x2
   OAI31xp67 (L / SL)     4 / 12       0    OAI21x1      OR2x2
   OAI32xp33 (L / SL)     267 / 16     0    OAI22xp5     OR2x2
   OAI321xp33 (L / SL)    38 / 5       0    OAI221xp5    OR2x2
   OAI33xp33 (L)          5            0    OAI22xp5     two OR2x2
   AOI31xp33 (L / SL)     398 / 52     0    AOI21xp5     AND2x2
   AOI31xp67 (L / SL)     3 / 14       0    AOI21x1      AND2x2
   AOI311xp33 (L / SL)    324 / 21     0    AOI211xp5    AND2x2
   AOI32xp33 (L / SL)     85 / 19      0    AOI22xp5     AND2x2
   AOI321xp33 (L / SL)    16 / 7       0    AOI221xp5    AND2x2
   AOI33xp33 (L / SL)     3 / 1        0    AOI22xp5     two AND2x2
   total                  6,353        0
   ====================== ============ ==== ============ ============

The counts of the frozen column are ``build/flow/update/reports/banned_frozen.txt``
of the baseline run; the ECO column is sign-off's ``platform`` check, which
holds the database's cells to the updated LEF, and the flow's own stop in
``flow/update/edit.tcl`` (``make test-update-stop`` shows it refusing the
frozen database).

Steps and figures
-----------------

.. table:: Timing of each step at raised capacitance (flow timing, SS setup, FF hold, vid_clk tree from ``checks/clock_tree.tcl``)

   ============================ ========= ======== ============== ============== ======= ======= ===================
   step                         setup ps  hold ps  skew SS ps     skew FF ps     slew    cells   nets routed again
   ============================ ========= ======== ============== ============== ======= ======= ===================
   frozen, stock capacitance    +17.2     +8.7     75.7           46.5           0       -       -
   frozen, raised capacitance   +6.8      +10.0    76.7           47.4           0       -       -
   replacement round            -3.1      +10.0    76.5           47.1           0       +2,529  19,608
   first timing round           +7.2      +4.3     59.5           41.3           0       +32     257
   second timing round          +10.2     +8.9     59.4           41.4           0       +71     147
   cut keep-outs                +10.2     +8.8     59.4           40.7           0       0       1 (and 4 trunk nets)
   ============================ ========= ======== ============== ============== ======= ======= ===================

The replacement round's detailed route of its 19,608 nets took 33 minutes
with a peak of 29.0 GB and ended with 0 markers after 7 passes (17,559,
1,679, 1,152, 23, 5, 5, 0). The first timing round balanced the clock tree
(below), repaired 4 slew misses with 6 buffers, 4 setup endpoints by 19 Vt
swaps and one upsize, and 28 hold endpoints with 26 buffers; its route ended
clean after 6 passes in 15 minutes. The second round's ended clean after 4. Its detailed route
first stopped with DRT-1231 on ``g_lane[1].u_lane.u_recon.g_channel[0].difference13_q[21]_reg/SI``,
an untouched pin 19 um from the nearest resized clock cell; ``flow/update.mk`` now runs a
round again with such pins, whose cells are then routed anew, and the run of
this record was started with that pin (the first attempt's log is kept as
``7_2_repair_first.log``). The second timing round added 71 hold buffers and
swapped 2 cells to SLVT.

Cut keep-outs
-------------

A DRC draw outside the sign-off's own (``--only drc --seed 2``, *DRC
coverage*) found one V1.S.2 marker on the ECO database of commit 63c4573: the
router had reached the CLK pin of ``_125513_``, the ICGx8DC that the first
timing round widened in the chained gate pair of lane 0 stage 10, with a via
from M1 that stood 4 nm across and 18 nm up from the pin's own cut inside the
cell (the deck wants 23 nm corner to corner). The router's technology LEF has
no corner-to-corner rule for V1, so its own check passed. The frozen database
has a smaller gate there and no via at that place.

The stage ``7_4_cuts`` (``flow/update/cuts.tcl``) reads the rows of
``flow/update/cut_keepouts.txt``: for each named pin it puts a V1 obstruction
30 nm round each of the pin's in-cell cuts (30 nm is the largest of the
deck's V1 corner rules, V1.S.2 to V1.S.4), takes the wires off every net with
a routed cut inside one, routes them again, removes the obstructions, and stops
if a routed cut still stands inside a keep-out. On the second round's database
it found the one cut of ``g_lane[0].u_lane.g_stage[10].u_clock_gate.gated_clk_part13``,
routed that net again and ended with 0 markers after 3 passes in 19 minutes
(peak 26.6 GB); the net now reaches the pin on M2 with no new V1 beside the
cell's cuts. As the routing trap list warns, the router also rewrote parts of
four clock-trunk nets with non-default rules (``clknet_0_vid_clk_root``,
``clknet_1_0_0_vid_clk_root``, ``clknet_1_1_0_vid_clk_root``,
``fab_clk_root``); no cell moved or changed. The flow's timing after the stage
is setup +10.2 ps and hold +8.8 ps (one input-port endpoint, as before), and
the hand-off views came out byte for byte as before.

Hold after routing
------------------

The frozen database lost its 20 ps placement margin in routing (+8.9 ps at
sign-off). Here each timing round repairs against the parasitics extracted
from the previous round's wires, with 15 ps of hold margin. The first round's
clock rebalance moved arrivals by up to 9 ps after its wires were routed, which
took hold to +4.3 ps at ``plate_pixels[55]_reg/D``; the second round, judged on
those wires, repaired every endpoint to 15 ps, and after routing only one
endpoint stands below 15 ps: ``g_lane[0].u_lane.in_pixel[28]_reg/D`` at
+8.9 ps, a path from ``in_data[28]`` through its input buffer whose budget
counts from the mean clock arrival. Every other unit's worst hold endpoint is
at +15.0 ps or more.

Clock tree
----------

The tree builder balanced the clock pins of the lane clock-gate clones
against those of the ungated registers, so the gate pins themselves were the
earliest sinks (215.8 ps at SS after the replacement) and every gated
register came one gate delay later. Six pairs of chained gates, a lane stage
gate driving a clone, put the matte gain registers two gate delays after the
earliest pins (292.3 ps). ``flow/update/clock_skew.tcl`` resizes cells of the
tree in place: each chained pair to the masters with the least delay through
both (ICGx4 to ICGx8DC), then, from the root down, every buffer or gate whose
sinks all fall outside a 50 ps window on one side, within a 40 ps sink slew.
It resized 55 cells (the 12 chained gates, 15 other gates and 28 buffers).
A resized cell keeps its nets, so only the nets at those cells were routed
again. 32 of them no longer fitted their sites and were legalized up to
13.3 um away; with three cells of the setup repair, moved by 0.54 to 0.92 um,
they are the 35 start cells that sign-off's ``frozen`` check excepts, each
named with its reason in ``signoff/keyer_update_frozen.toml``.

.. table:: Clock path of the latest sink at SS (early arrival of the capture edge, flow timing)

   ===================================== =========================== =========================
   stage                                 frozen, raised capacitance  after the ECO
   ===================================== =========================== =========================
   clkbuf_5_8_0                          BUFx12f 26.2 ps             BUFx10 31.7 ps
   clkbuf_leaf_48                        BUFx8 31.5 ps               BUFx12 32.4 ps
   stage 8 gate of lane 1 (icg_part15)   ICGx4 21.5 ps               ICGx8DC 20.9 ps
   its clone ``_125511_``                ICGx4 30.3 ps               ICGx8DC 21.1 ps
   ===================================== =========================== =========================

.. table:: Insertion over every vid_clk sink (``checks/clock_tree.tcl``, late arrivals)

   =============================== ======================= ======================
   database                        SS min to max, skew     FF min to max, skew
   =============================== ======================= ======================
   frozen, stock capacitance       212.6 to 288.3, 75.7    133.2 to 179.7, 46.5
   frozen, raised capacitance      215.2 to 291.9, 76.7    134.9 to 182.3, 47.4
   ECO, second timing round        224.1 to 283.5, 59.4    139.4 to 180.8, 41.4
   ECO (final database)            224.7 to 284.2, 59.4    140.1 to 180.8, 40.7
   =============================== ======================= ======================

The earliest sinks are still lane 0 gate clones (224.1 ps after the second
round) and the latest the matte gain registers, now of lane 1 (283.5 ps). The
keep-out stage's rewrites of the trunk nets moved every SS arrival by about
0.6 ps.

.. table:: vid_clk sinks of the frozen database by kind, SS, late arrivals (stock extraction)

   =============================== ====== ===============
   sinks                           count  arrival (ps)
   =============================== ====== ===============
   clock-gate clock pins           713    212.6 to 240.1
   ungated flops                   405    213.7 to 239.5
   flops behind one gate           5,828  234.1 to 278.0
   flops behind two chained gates  82     276.8 to 288.3
   SRAM clock pins                 6      255.4 to 270.8
   =============================== ====== ===============

Every sink sits under seven buffers: the root, five branch levels and a leaf.
The latest leaf arrived
14 ps after the earliest, mostly on branch ``clkbuf_5_9_0`` (fanout 13, 63 um
of M5 and 41 um of M4), and the two chained ICGx4 gates added 61.6 ps. The 82
registers behind the six second gates (``_125510_`` to ``_125515_``) are the
matte gain and headroom and the recon ``alpha_min`` registers of both lanes.

Estimated on the legalized database with the old wires, the balance gave
51.2 ps at SS; after routing it reads 59.5 ps. Legalization moved the widened
second gates 4 to 13 um (``_125511_`` 10.7 um, its output wire from 1.6 to
6.9 ps), which is most of the difference. A variant that widens a gate only
where the free sites beside it hold the wider master, and may take SLVT, was
estimated at 55.0 ps at SS and 42.6 ps at FF at raised capacitance, but has not
been routed and is not in the flow. The floor of this measure is the path
through a chained pair, about 50 ps from the first gate's clock pin to the
registers; going below it means splitting a second gate's 16 registers across
two gates.

Worst setup paths by unit
-------------------------

.. table:: Worst setup slack by unit at SS (flow timing, ps)

   =============== =================== ============ ============ ================
   unit            frozen, raised cap. replacement  ECO          endpoint after the replacement
   =============== =================== ============ ============ ================
   lane 1 flare    +30.5               -3.1         +11.6 [#r]_  upper18_q[19], row 1 column 1
   lane 0 flare    +14.8               +7.4         +7.2 [#r]_   upper18_q[21], row 1 column 2
   lane 1 recon    +6.8                +5.5         +9.8 [#r]_   high15_q[23], channel 2
   lane 0 recon    +27.3               +12.9        +14.8 [#r]_  low15_q[12], channel 1
   lane 1 level    +45.4               +17.7        +13.0 [#r]_  plate_reciprocal[11]
   lane 0 matte    +17.7               +10.5        +12.2 [#r]_  high9_q[20]
   plate buffer    +38.4               +19.4        +21.6 [#r]_  parity_word[35]
   =============== =================== ============ ============ ================

.. [#r] after the first timing round (``7_2_repair``); the second round
   moved setup to +10.2 ps overall.

The flare matrix and the reciprocal stages lost most: the worst lane 1
flare endpoint 33.6 ps and the lane 1 plate reciprocal 27.7 ps, against 1.3 to
19 ps elsewhere. The netlist's flat instance names do not tell which unit each
banned cell belonged to, so the count of helper stages by unit was not taken.

Sign-off
--------

``signoff run signoff/keyer_update.toml --record`` on the database that
``make update`` built from commit e33fd2a, with the cut keep-outs, ended
``SIGNOFF PASS keyer-update: 31 passed; not applicable: antenna, levels,
record`` at ``-j 6`` (console output in ``runs/signoff_kit_update.txt``); the
database of commit 63c4573, before the keep-outs, had passed the same run with
the same figures but hold (+15.2 ps). ``signoff run --release`` then passed on
both databases (``runs/signoff_release.txt``). It reads the updated
kit's LEF as ``[platform]`` and its Liberty and extraction rules in each
``[[corner]]``, and compares equivalence with the synthesized netlist mapped by
the replacement table (``flow/update/map_netlist.py``), because the updated
Liberty lacks the banned cells.

.. table:: Sign-off figures of both databases

   ============================= ======================== ==========================
   figure                        frozen (ed16211 run)     kit-update ECO (e33fd2a)
   ============================= ======================== ==========================
   setup, func SS                +17.2 ps                 +10.2 ps
   hold, FF (both modes)         +8.9 ps                  +15.5 ps
   setup, shift SS               +303.0 ps                +274.1 ps
   clock skew, registers         68.0 ps                  52.1 ps
   clock latency, vid_clk SS     238.2 ps                 244.8 ps
   clock pin slew                35.7 ps                  39.4 ps
   IR drop VDD / VSS             2.19% / 1.65%            2.06% / 1.61%
   power, TT workload            71.68 mW                 72.69 mW
   placed cells                  80,197                   82,829
   cell area                     9,058.4 um2              9,260.4 um2
   utilization                   57.43%                   57.88%
   wire length, vias             363,276 um, 741,303      366,567 um, 760,054
   ============================= ======================== ==========================

The ``frozen`` check against the frozen database passed with ports, pins, pin
order, outline and placement kept: 2,632 cells added, 0 removed, 6,427
resized, 35 moved (all excepted), 18,853 nets rerouted (the five nets that the
keep-out stage routed again were among them). Sign-off's hold figure
(+15.5 ps, shift mode at FF, ``vid_rst_n`` to the reset synchronizer) is better
than the flow's +8.8 ps at ``in_pixel[28]_reg/D`` because sign-off counts that
port's budget from its own mean clock arrival.

Checks of the project on the ECO database, ``make own-checks-update``:
``checks/clock_tree.tcl`` at SS 224.7 to 284.2 ps, skew 59.4 ps, and at FF
140.1 to 180.8 ps, skew 40.7 ps (limits 350 and 80 ps, PASS both; the
keep-out stage's trunk rewrites moved the SS insertion by under 1 ps); the scan
shift through all 16 chains of the ECO netlist (7,036 scan flops) PASS; the
four-state simulation PASS; the SLVT share 6.7% of 82,829 cells (limit 32%)
PASS; the exception census of both SDCs PASS. ``make check-faults-update``
shows each of them failing on its bad input on the ECO database; its clock
fault takes the placement estimate with the updated wire RC, since the fault's
buffers have no wires.

Not checked or limited
----------------------

- The DRC deck ran on 103 of the die's 513 windows in the sign-off run; ten
  further draws on each database are recorded in *DRC coverage*, and windows
  that no draw covered are unchecked. The V1.S.2 marker that a draw found on
  the database of commit 63c4573 is fixed by the keep-out stage above.
- The flow's own hold figure reads +8.8 ps at one input-port endpoint after
  the last stage; every other endpoint is at +15.0 ps or more in the flow and
  sign-off reads +15.5 ps. A further round was not run.
- Timing through the SRAM macros uses their typical-only views, as in the
  frozen sign-off.
- The first timing round's run was started with the DRT-1231 pin of its first
  attempt; the clean rebuild of commit e33fd2a found that pin itself, ran the
  round again and gave the same database (*Clean rebuild*).
