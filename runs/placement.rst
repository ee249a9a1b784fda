Placement at 1.0 GHz
====================

Every run below is ``make place`` (synthesis, floorplan, global placement,
resizing, detailed placement and repair at the slow corner, 8 threads,
``OR_SEED`` 1), judged by ``make place-report`` at SS with the scan flops,
clock gates, 5% OCV and 30 ps of uncertainty in, clocks still ideal.

Booth encoding
--------------

On one frozen RTL, the lane multipliers set the placed slack. The stock adder
map and ABC's generic pass were already off, as ``signoff help closing``
advises for ASAP7 at this size. Adding ``-booth`` to the synthesis options
halves the partial products of every multiplier.

.. table:: Booth encoding, same RTL

   ==================== ============== ==============
   figure               without        with ``-booth``
   ==================== ============== ==============
   vid_clk WNS          about -49 ps   about -49 ps
   vid_clk TNS          -3.37 ns       -0.43 ns
   failing endpoints    172            106
   cell area            reference      +5%
   SLVT share           8.0%           4.2%
   ==================== ============== ==============

Booth stays on (``flow/settings/synth.mk`` gives the reason).

Register copies for wide fanouts
--------------------------------

The placed run of commit 1b97e80 ended at -52.1 ps (TNS -377.5 ps, 86
endpoints) on vid_clk, fab_clk at +403 ps. The worst path::

   Startpoint: g_lane[0].u_lane.u_recon.alpha_reciprocal[4]
   Endpoint:   g_lane[0].u_lane.u_recon.g_channel[2].high15_q

One register bit drove the Booth selects of six multipliers (three channels,
two halves each), repair's buffer tree cost about 115 ps, and the net crossed
a plate macro. The other failing groups were the flare products, fed by one
coefficient register for both lanes and one foreground register for three
rows, and the plate product of the reconstruction.

The fix is in the RTL (commit 4e15205): one copy of the alpha reciprocal and
of ``4096 - alpha`` per channel, one copy of the foreground per flare row, and
one coefficient register per lane, each kept through synthesis by
``(* keep *)``. The lane alone went from -57 ps to +21 ps in a quick
estimate with ideal clocks and no wires.
