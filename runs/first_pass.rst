First full pass: route, final layout and sign-off
=================================================

These runs took the clock tree of commit 3dd7471 (placement of commit
4e15205) through global and detailed routing, the final report, the timing
ECO and GDS, and ran the whole ``signoff run signoff/keyer.toml`` on the
result. Every flow run used 8 threads and ``OR_SEED`` 1; the sign-off runs
used ``-j 8``.

Global route
------------

With the stock 0.25 on every layer the earlier global route put three times
the load of M4 on M2, and the detailed router's first pass on a trial left
most of its 28,354 markers on M2. ``flow/route_layers.tcl`` now takes 0.5 of
M2's capacity, 0.4 of M3's and 0.15 of M4 to M7 (commit 2cb59e1)::

   before:  M2 25.03%   M3 21.61%   M4  7.34%   M5 4.78%   M6 11.93%   M7 0.44%
   after:   M2 30.02%   M3 25.05%   M4 10.61%   M5 6.49%   M6 10.72%   M7 0.58%
   demand on M2 200,513 -> 159,638, on M4 58,914 -> 94,984; overflow 0 in both

The repair at global route (worst 10% of the failing endpoints, hold margin
20 ps) started at -87.1 ps with 405 failing endpoints and ended at -25.4 ps
with 39 (endpoint TNS -237 ps), with 4,430 cells resized, 71 buffers and 106
hold buffers. It took 421 s. The earlier adjustment had ended at -15.9 ps.

Detailed route
--------------

The detailed route ended clean after 8 passes, 31 minutes in all, with a
peak of 25.7 GB::

   pass   0       1      2      3    4    5    6    7
   markers 23,587 4,068  3,635  99   5    3    3    0

The first pass had 9,195 end-of-line keep-out and 1,311 short markers on M2
and 1,140 spacing markers on M1 at pin access. ``make route`` took 51 minutes
with global route and its repair. Wire length: 363,294 um (M2 77,655, M3
120,913, M4 69,502, M5 39,536, M6 52,570, M7 3,115); 741,261 vias.

Final report and clock tree
---------------------------

The flow's final report, on the database written before its extraction, read
setup +17.2 ps and hold +8.7 ps over both corners, with no failing endpoint.
``checks/clock_tree.tcl`` on the routed database, parasitics extracted from
the routing, passes at both corners::

   slow: insertion_ps min 212.8 max 288.5 mean 254.5 (limit 350)
         skew_ps 75.8 (limit 80), 74.6 among flops and macros alone
   fast: insertion_ps min 133.2 max 179.9 mean 159.9 (limit 350)
         skew_ps 46.7 (limit 80), 45.8 among flops and macros alone

The earliest sinks are clones of the lane pipeline clock gates, the latest
the matte gain registers of lane 0 at SS and the coefficient registers at FF.
The estimate before routing had read 394.5 ps and 125.2 ps at SS with the
platform's clock wire resistance; the M5 estimate, 317.8 ps and 77.6 ps, was
within 30 ps of the routed figures.

First sign-off run
------------------

``signoff run signoff/keyer.toml`` on the ECO's database (commit 2cb59e1 with
the ECO script of that commit) took 24 minutes and ended::

   SIGNOFF FAIL keyer (not signed off): 23 passed; failed: gatesim, structure,
   routing, drc, lvs, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels

Slack passed in both modes at both corners (setup +17.19 ps, hold +8.70 ps),
as did clocks, corners, parasitics, constrained, exceptions, sdc, equiv, rtl,
crossings, grid, ir, power (71.68 mW), placement, macros, size and goals. The
failures, their causes and what followed:

routing, drc, lvs
   ``fail rules/Corner_Spacing/M3: 4939 ...``, ``fail rule/V1.M2.EN.2: 29162
   of 'enclosure of V1 by M2 on one side : 5nm'``, ``fail gds/wires: 8 wires,
   vias or pins of the database are missing from the GDS: on M2 at 122.556
   12.303 um ...``, with the note ``no wire has a patch: extract_parasitics
   drops them``. The ECO script extracted parasitics in the session that
   wrote its database. The routed database of the flow holds 128,925 patches
   and 1,430,887 wire paths; the ECO's held none and 80,783, since the
   extraction rewrites every wire. Without the patches the corner spacing and
   V1 enclosure rules fail. The eight missing shapes are ends of rewritten
   wires: the database draws ``( 122550 12303 )`` with its default extension
   to 122.559 um and then a 3 nm stub to 122.553 with an extension of 0,
   while the DEF writes both as one path ending at 122.553, so the GDS lacks
   6 nm of M2. None of the eight is in the flow's own routed database. The
   ECO now reads the final report's SPEF and never extracts (commit of this
   record).

electrical
   ``fail slew/func/SS: 1 pins over; worst place19210/A 0.3293 ns (at most
   0.32)``: a NOR2xp33 driving 45 um of wire (8.8 fF) to a buffer. The ECO
   now starts with ``repair_design`` at a 10% slew and capacitance margin.

structure
   ``fail unread_input: ... ahb_htrans[0]``. The register port tells a
   transfer by HTRANS[1] alone; it is listed under ``[[allow]]`` with that
   reason (commit 6baeda7).

gatesim
   All 24 items: ``ERROR at 2.000 ns, vid edge 2: in_ready 1 plate_ready 0
   while the video domain is in reset`` from random starts of the
   synthesized netlist (seeds 1 and 3) and of the final one (seed 2). The
   bench modelled the reset synchronizer, whose stages have no reset, as
   starting in reset, and so judged the readys before a reset held from time
   0 had reached them. It now starts them out of reset (commit 63204be).

record
   ``runs/signoff.csv has no row for keyer``: the next whole run is made with
   ``--record``.

Second sign-off run
-------------------

On the ECO database without extraction (commit 02fe3cb before its last
change) the run ended ``SIGNOFF FAIL``: 26 passed; routing, lvs and
parasitics failed on three open nets, ``net29652 (wire29669/Y on M1 at
109.577 38.106 um does not reach place19210/A)`` and two more. They were the
nets of the three buffers that ``repair_design`` inserted for the slew miss:
incremental global routing started after the repair, so the global router
never saw them and the detailed router had no guides for them. Incremental
global routing now starts before the first repair, and the stage stops if
``design_is_routed`` finds a net unrouted (commit 02fe3cb). Everything else
passed, drc (no judged marker in the deck's 103 windows), gatesim (24 of 24)
and electrical among them.

Third sign-off run: SIGNOFF PASS
--------------------------------

``make eco`` of commit 02fe3cb resized 2 cells and inserted 3 buffers for
the 4 slew misses at the ECO's 10% margin, routed the 13 nets they touch
(65 markers after the first pass, none after the fourth, 22 minutes at 8
threads, most of it spent on pin access and passes over the whole die), and
found no setup or hold miss to repair. ``signoff run signoff/keyer.toml -j 8
--record`` on that database took 16 minutes and ended::

   SIGNOFF PASS keyer: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, record

``runs/signoff_first_pass.txt`` holds its console output and
``runs/signoff.csv`` the figures that the run wrote with ``--record``; the
next runs compare with them. Main figures:

.. table:: Signed-off figures (func mode unless named)

   ============================== ===================================================
   figure                         value
   ============================== ===================================================
   setup, SS                      +17.2 ps, lane 1 reciprocal to reconstruction
   hold, FF                       +8.9 ps, a scan input of lane 0's flare products
   setup, shift mode, SS          +287.8 ps
   clock latency, skew (signoff)  238 ps mean, 68 ps over the registers
   clock pin slew, TT             35.7 ps (limit 60)
   port skew, vid_clk, SS         39.3 ps (limit 50)
   worst slew, SS                 285.4 ps (limit 320)
   power, TT, test=workload       71.68 mW (leakage 0.87 mW, macros 44.9 mW)
   IR drop                        VDD 2.19%, VSS 1.65% (limit 3%)
   placed cells, cell area        80,197 cells, 9,058 um2; utilization 57.4%
   wire length, vias              363,276 um, 741,303
   ============================== ===================================================

The project's own checks on the same database, at each corner::

   checks/clock_tree.tcl  slow: 212.6 to 288.3 ps, skew 75.7 ps   PASS
                          fast: 133.2 to 179.7 ps, skew 46.5 ps   PASS
   checks/scan_shift      16 chains flushed on 6_final.v          PASS
   checks/four_state      7 of 7 control outputs known after reset PASS
   checks/vt_share.py     SLVT 6.6% of cells (limit 32%)          PASS
   checks/utilization.py  54.01% at the floorplan (53 to 55%)     PASS

``make check-faults`` then showed each of them failing on its own bad input
(``tests/faults``): six buffers ahead of a flare bank's clock pin (527.4 ps
there against 383.8 ps, on the tree database, whose clean input already
fails under the platform's wire estimate), an open scan input in chain 3, the
out_valid flop without its reset, 40% SLVT, and a 10% wider floorplan.

What this pass leaves open
--------------------------

- The DRC deck runs on 103 of the die's 513 windows, drawn at random; the
  other windows were not checked (``--seed`` draws others).
- The ``rtl`` check is not a full proof: 1,218 of 22,211 compare points, in
  the lane ratio products, rest on 20,000 random cycles.
- Paths through the SRAM macros are timed on their typical-only views, so
  their slack is an estimate.
- Hold at FF has 8.9 ps; the flow's repair margin of 20 ps was reached at
  global route but not kept through routing.
