Clock tree and global route
===========================

These runs built the back-end stages on copies of earlier placed databases
(``build/flow-back``, RTL before the register copies of commit 4e15205), 8
threads, ``OR_SEED`` 1, both corners, a hold margin of 20 ps. Clock figures
are ``checks/clock_tree.tcl`` at each corner over every vid_clk sink
(flip-flops, clock gates and SRAM clock pins). Before routing that script
estimates clock wires with the platform's 51 ohm/um. The figures marked M5
come from a copy of it that times clock wires as M5, as the tree is built and
routed.

Stock tree
----------

With the stock tree builder (BUFx12f root, macro clock pins moved onto the
register tree after the build) the slow corner read 202 to 665 ps with 462 ps
of skew, and the fast corner 144 to 457 ps with 313 ps. The builder treats
the clock gates as macros, clusters them four at a time across 333 um, builds
a tree of two or three levels behind each, and then balances with chains of
up to 12 delay buffers. Registers behind a gate arrived near 600 ps. Global
route of that tree had no overflow (M2 28.8%, M3 25.1%, M7 0.6%), so routing
resources were not the limit.

Tree of the project
-------------------

Each change below was tried alone on the tree stage and kept where it moved
the figures. The result is ``flow/cts_prepare.tcl`` and
``flow/cts_attach_macros.tcl``.

.. table:: Clock tree probes at SS (M5 estimate)

   ================================================================ ============== ========
   change                                                           insertion (ps) skew (ps)
   ================================================================ ============== ========
   stock tree, platform wire RC                                     202 to 665     462
   gates cloned per 24 nearby registers                             up to 614      386
   tree on the root nets only, no insertion-delay balancing         203 to 470     267
   root buffer held at the pin, clones per 16 registers             216 to 413     197
   branch buffers left over the plate macros                        206 to 337     131
   sinks on branch buffers moved behind their own leaf buffer       231 to 347     115
   clone groups split above a 30 um span, chained gates alone       240 to 320     about 82
   SRAM clock buffers fed from leaves that also drive clock gates   240 to 324     84
   ================================================================ ============== ========

The fast corner of the last row reads 152 to 207 ps with 55 ps of skew and
passes. The slow corner misses the skew limit by 4 ps, with the latest sinks
behind two chained clock gates. With the platform's clock wire estimate the
same tree reads 276 to 396 ps and 120 ps, so the figures after routing decide.

Timing after the tree
---------------------

.. table:: Run on the placed database of 11:09 (placed WNS -42.4 ps)

   ============== ========== =========== ================ ======== ===============
   stage          WNS (ps)   TNS (ns)    hold, 20 ps      overflow DRC markers
   ============== ========== =========== ================ ======== ===============
   clock tree     -35.6      -1.69       met, 248 buffers -        -
   global route   -60.2      -6.97       met, 92 buffers  0        -
   detailed route -          -           -                -        28,354 (pass 0)
   ============== ========== =========== ================ ======== ===============

A full setup repair at global route held at -67 ps for 600 iterations, so it
was limited to the worst 10% of failing endpoints. The detailed route of the
first attempt stopped with DRT-0255 at the flipped plate macros, whose M4
pins sat 2 nm off the tracks. The floorplan now places them exactly on track
(commit 4e15205). A hand-moved copy routed past that point, with 28,354
markers after the first pass, most on M2 (end-of-line keep-out 10,398,
shorts 2,391), and was stopped. The next route should lower the global-route
capacity of M2 so that the global router moves load to M4 (8.6%) and M7
(0.4%). That run has not been made.

The functional constraints hold ``scan_en`` by case analysis, so repair
skipped it and it drove 7,340 pins from one buffer. The repair after the tree
now lifts the case analysis for ``scan_en`` and ``test_mode`` before
``repair_design`` (commit 3dd7471). Sign-off still holds both in each mode.

Main flow after the tree
------------------------

``make cts`` on commit 3dd7471 (the placement of commit 4e15205, vid_clk
-9.4 ps with ideal clocks) cloned the 67 clock gates into 694 clones for
groups of at most 16 registers within 30 um. With the tree propagated and the
SDC read again, setup started at -64.0 ps (TNS -9.0 ns, 198 endpoints), and
the repair after the tree ended with no failing setup endpoint at SS (WNS
+0.03 ps, estimated parasitics). Hold at FF ended at +9.4 ps against the
repair margin of 20 ps (RSZ-0064), so no hold check fails.

``checks/clock_tree.tcl`` on ``4_cts.odb``, with the platform's clock wire
estimate, fails at both corners::

   slow: clock_tree FAIL: insertion 394.5 ps over 350 ps at coefficients[38]_reg/CLK, skew 125.2 ps over 80 ps
   fast: clock_tree FAIL: skew 104.7 ps over 80 ps

The earliest sinks are the plate buffer's hold counter (269.5 ps at SS) and
the latest the per-lane coefficient registers and ``u_bank0``'s clock pin
(383.8 ps). On the earlier trial the same estimate read 120 ps of skew where
the M5 estimate read 84, so the routed figures decide. The miss stays open.

Main flow at global route
-------------------------

Global route of the main flow (``make orfs STEP=do-5_1_grt`` on the tree of
commit 3dd7471, stock layer adjustments, clocks on M5 to M7) has no
overflow::

   M2   25.03%   M3   21.61%   M4    7.34%   M5    4.78%
   M6   11.93%   M7    0.44%   total 12.06%, overflow 0 / 0 / 0
   Total wirelength: 479413 um, routed nets: 80603

The repair at global route, limited to the worst 10% of failing endpoints,
ended with 50 failing setup endpoints at SS (WNS -15.9 ps, endpoint TNS
-291 ps), the worst in the reconstruction products of lane 1, and hold met
at FF with the full 20 ps margin (107 hold buffers). Detailed routing of
this database has not been run. M2 carries three times the load of M4, so
the next route should lower the M2 capacity first.
