Illampu-KEY integration notes
=============================

These notes give what the chip needs to place and connect ``keyer``. Ports
and registers are described in *Illampu-KEY interface*.

Hand-off views
--------------

``make handoff`` builds the views from the final database of the timing ECO
into ``build/handoff/``. They were built from the database of commit 02fe3cb,
the one that passed sign-off; at SS the model gives 255.6 ps from ``vid_clk``
to ``in_ready`` at the smallest load, at FF 143.3 ps. The kit has one set of
extraction rules, so the two SPEF files hold the same parasitics.

.. table:: Views

   ================= =====================================================
   view              contents
   ================= =====================================================
   keyer.gds         layout, with the kit's cells as instances
   keyer.lef         abstract with pins, obstructions on M1 to M7, and the
                     VDD and VSS pins on M8 and M9
   keyer_slow.lib    timing model at SS, 0.63 V, 100 C
   keyer_fast.lib    timing model at FF, 0.77 V, 25 C
   keyer.v           netlist after routing
   keyer_slow.spef   parasitics at the slow corner
   keyer_fast.spef   parasitics at the fast corner
   model.sdc         the functional constraints without set_driving_cell
   keyer_func.sdc    constraints of the functional mode
   keyer_shift.sdc   constraints of the scan shift mode
   ================= =====================================================

Each timing model is written in an OpenROAD session with its own corner
alone, from an SDC without ``set_driving_cell``, because with several corners
loaded the fast view takes the slow clock-to-output and hides hold misses at
the top. Timing through the SRAM macros rests on typical-only views and is an
estimate.

Pins
----

The pin order on each edge is the order that ``flow/pins.tcl`` writes. The
video and plate pins and ``vid_rst_n`` are on the west edge, the output pins
on the east edge with lane 0 in the south half, the AHB pins with ``fab_clk``
and ``fab_rst_n`` on the north edge, and ``vid_clk``, the scan pins and
``test_mode`` on the south edge. Signal pins are on M4 (west and east) and M5
(north and south).

Clocks and resets
-----------------

The chip balances every video block to an insertion delay of 350 ps with 80
ps of skew, measured from the ``vid_clk`` pin to every sink, macro clock pins
included. Port budgets count from the mean clock arrival at the registers, so
the chip's links close against the figures of the specification's limits
without retiming. ``vid_clk`` must run while ``vid_rst_n`` is low, which must
last at least 4 vid_clk cycles. ``fab_rst_n`` is synchronous to ``fab_clk`` and
must last at least 2 fab_clk cycles.

Power
-----

VDD and VSS are block pins on M8 and M9. The chip's bumps over the block sit
on the M9 straps at the positions below, in um from the die's lower left
corner. Sign-off feeds each rail at these points only.

.. table:: Bumps

   ======= ============================================== ===========================
   rail    x                                              y
   ======= ============================================== ===========================
   VDD     7.36, 50.56, 93.76, 136.96, 180.16, 223.36     22.5, 67.5, 112.5, 157.5
   VSS     25.76, 68.96, 112.16, 155.36, 198.56, 241.76   45.0, 90.0, 135.0
   ======= ============================================== ===========================

The static drop inside the block stays under 3% of the supply on each rail.
The chip's own drop from the package to these bumps comes on top of it, so
the chip's budget for its grid is what is left of its own limit.
