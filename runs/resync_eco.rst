Resynchronization ECO (release 1.1)
===================================

Release 1.0 can stop both streams for good. After a stray video start-of-frame,
or a video frame with missing lines, its resynchronization holds ``in_ready``
low until the plate has accepted a line past a start-of-frame that it
discarded, while a frame-buffer engine a line ahead of the video waits for the
video to begin another line. The 1.0 model shows this as its two strict
expected failures (DR-14, DR-15). Release 1.1 fixes it in the RTL and carries
the fix into the kit-update ECO database by a functional ECO. The rules are in
*Illampu-KEY specification*, "Resynchronization in release 1.1". The review
findings are DR-19 to DR-23 in *Illampu-KEY design review*.

RTL change
----------

The change is ``eco/rtl.patch`` on ``keyer.sv``, ``keyer_input.sv`` and
``keyer_plate_buffer.sv``. ``make resync-sources`` applies it, with the model
and testbench patches, to a copy under ``build/resync/src``. rtl/, the model
and the testbench stay at release 1.0.

.. table:: Registers changed by the patch

   ================================================ ===========================================
   register                                         change
   ================================================ ===========================================
   ``u_plate_buffer.wait_count_q[13:0]``            new: refused edges of the video's wait for a
                                                    plate line, cleared by reset, restore, a
                                                    ready video and a flush
   ``u_plate_buffer.wait_full_q``                   new: the bound compare, registered a cycle
                                                    early so that no compare reaches the readys
   ``u_plate_buffer.count_hold_q``,                 removed with the 1.0 hold after a discarded
   ``hold_count_q[11:0]``                           plate start-of-frame
   ``u_video_input.line_index_q[1:0]``              removed with the plate's condition on it
   ``in_ready_q``, ``plate_ready_q``, buffer state, next-state logic changed
   ``resync_q`` and ``position_q`` of both inputs
   ================================================ ===========================================

An expired wait reaches the plate input as an error ordered before its own
transfer, and the status path as a plate marker error, so it sets
PLATE_ERROR with no new STATUS bit and no new crossing. The bound is
``4 W`` refused edges, with ``W`` the plate's captured active width.
Ports, registers, STATUS, the crossings, throughput and the latency of 22
clocks are unchanged. A flat Yosys synthesis of both versions gave 7,038 flops
each and 35 fewer cells in release 1.1. The flow's synthesis of the patched
RTL gave 63,376 logic cells against 63,927 in release 1.0, although only the
differing cones reach the database (see the patch below).

Model and testbench
-------------------

The release 1.1 copy of the model passes 245 tests (``make resync-model``),
among them the two former strict expected failures with the outcome of the
1.1 specification. The stray start-of-frame at index 0 pairs at frames 2, 3
and 4. The frame with two missing lines pairs video frame 3 with plate frame
2. The 1.0 model still gives 65 passed and 2 expected failures. Each new case
runs with the four plate sources: a line ahead within the frame, paced by the
count of video lines begun, unpaced with random valid, and stopped for a
frame. Six wrong model variants (the 1.0 plate rule, no hold, no expiry, an
expiry one edge early, an expiry after the plate transfer, a held frame a line
late) each fail a check.

The release 1.1 testbench keeps the command's twelve runs. ``test=markers``
now holds 46 fault cases, each with both paced plate sources.
``test=stalls`` adds the stopped source, short plate lines whose next
start-of-frame arrives one edge before, at and after the expiry, a bound
lowered during a wait, and the 1080p-like raster (960 transfers a line, 14,815
clocks a line). On the raster the longest wait was 946 refused edges against a
bound of 3,840. ``test=video_reset``, ``test=fabric_reset`` and
``test=reset_min`` take each reset alone and both together during
resynchronization, with a transfer in the first cycle after each ends. Every
run checks each output pixel, both readys cycle by cycle, the pairing at the
video's first or second start-of-frame after each fault, and the bound.

The 1.1 bench fails on the 1.0 RTL in ``test=stalls`` (the wait expired at vid
edge 10396 and in_ready is still 0 at edge 10398), ``test=markers`` (the
streams drain after a plate marker error at vid edge 22725 without pairing
again), ``test=video_reset`` and ``test=reset_min``.

.. table:: Function checks of ``keyer-resync`` (``signoff run signoff/keyer_resync.toml --only lock,design,bench,coverage,mutants``, tree of commit f9ea4ab)

   ========== ===================================== ===========================
   check      figure                                specification
   ========== ===================================== ===========================
   bench      12 runs pass, 2.0 Gpixel/s, 22 cycles at most 12 runs, 2.0, 27
   coverage   99.7% lines, 98.7% branches           90%
   mutants    28 of 30, 19 of 20 in control logic   26 of 30, 14 of 20
   ========== ===================================== ===========================

``signoff run signoff/keyer_resync.toml --only gatesim`` (its own ``--out``)
passed all 12 runs on the synthesized patched netlist (``files.synth``) in
228 s and failed the final netlist's item, since the 1.1 database does not
exist yet.

The three survivors are those of release 1.0, on lines that the patch does
not touch (``runs/mutant_baseline.rst``). A second draw (``--seed 2``), run
while the bench was written, gave 29 of 30 and 15 of 20 after two more tests.
Its six control survivors lie in unchanged modules and hang on exact AHB
timing or test mode. Four lines stay uncovered: a second video error while
the first one's status handshake is still returning (unreachable, because a
second video error needs pairing first, at least ``W + 2`` edges later), the
4095-line limit of the flare banks' line counter and the two test-mode reset
branches.

Functional ECO
--------------

``make resync`` was started on the rebuilt kit-update database of release
1.0.1 (byte-identical ``[frozen]`` table, same sign-off figures as release
1.0). Its comparison of the synthesized patched RTL with the start netlist
found:

.. code-block:: text

   registers: 7039 synthesized, 7039 in the database, 6983 paired by name, 17 by function, 24 renamed
   clock gates: 67 synthesized, 67 in the database (clones joined), 67 mapped
   endpoints compared: 7962; equal by structure 5209, proved equal 2685, different 68
   new endpoints: 15; database endpoints without a synthesized one: 15; registers clocked anew: 0
   patch: 394 cells to add; 21 nets of the copied cones proved equal to database nets and taken from there

The patch stage then added 394 cells (15 registers), removed 430 (15
registers) and rewired 101 endpoint pins, and stitched the 15 new registers
into the vid_clk chains, each after the nearest register of its domain.

Patch route
-----------

The first patch run did not converge. Its incremental detailed route (574
nets without wires) went from 766 markers after the first iteration to 45
after the third and 9 after the seventh, and then stayed at 9 through the
sixteenth, when it was stopped. A diagnostic copy of the stage, the same
script with the detailed route ended after eight iterations (a scratch run,
not kept in the repository), wrote the nine markers:

.. code-block:: text

   Metal Spacing  M2  VSS / fab_clk_root                (182.08, 178.21)  beside clock_root_fab_clk
   Metal Spacing  M1  VDD / clknet_0_vid_clk_root       (109.42, 83.98)   beside clkbuf_1_0_0_vid_clk_root
   Metal Spacing  M2  VSS / clknet_1_0_0_vid_clk_root   (110.00, 84.20)
   Metal Spacing  M2  VDD / clknet_0_vid_clk_root       (109.43, 83.98)
   Short          M2  scan_en / _000499_                (120.92, 83.74)   at a new register
   Short          M2  scan_en / net24891                (113.77, 84.19)   at a new register
   Short          M2  net17872 / resync__063148_        (125.08, 112.43)  a new cell abutting a start cell
   Short          M2  _007899_ / resync__008232_        (125.06, 112.36)  the same seam
   Short          M2  _020595_ / resync__063092_        (119.52, 78.41)   inside a new MAJIxp5

Three causes were found:

- The patch had wired the SE pins of the 15 new registers to the ``scan_en``
  port net itself. In the start database that net has one load, a BUFx8 that
  drives the flow's scan-enable tree (274 nets of about 30 loads). The router
  therefore ran ``scan_en`` from its pin on the die's south edge to the new
  registers, and two shorts of ``scan_en`` lie at new registers. The patch now gives
  each new register or clock gate the SE net of the nearest start cell on the
  scan-enable tree, so the port net keeps its wires and only those local nets
  are routed again.
- The four spacing markers are vias at clock root buffers whose taper the
  router dropped. The tree's root nets (six, ``CTS_NDR_0`` and ``CTS_NDR_1``,
  double spacing) have their pin vias tapered to the default rule; the DEF
  written from the diagnostic database has the same wires as the start
  database for ``fab_clk_root``, ``clknet_0_vid_clk_root`` and
  ``clknet_1_0_0_vid_clk_root``, but four pin-via pairs without ``TAPER`` (32
  tapered shapes in the start DEF, 24 after the route), exactly at the four
  markers. The router then holds those vias to double spacing from the rail,
  which no iteration can give. The resynchronization routes now take the
  non-default rule off those six nets for the route and put it back after it
  (``resync_route_without_ndr``), so whatever the router writes back of them
  keeps the default rule, which the tapered vias had anyway. New wires beside
  the root nets are then held to the default spacing, not to the double one.
- The three other shorts lie at new cells: two where a new cell abutted a
  start cell and both reached pins at the shared edge, one inside a new
  MAJIxp5 crossed by a start net. An overlap and M1 spacing check of every new
  cell against its row neighbours, a scratch script on the diagnostic run's
  database before routing, found no placement fault. Each new cell now keeps
  one free site on either side while it is legalized, and the padding is
  taken off before the fill.

The second patch run had the scan-enable fix and the padding. Its route went
from 683 markers to 42, 29 and 7 after the fourth iteration, stayed at 7
(spacing 1 on M1 and 3 on M2, the pattern of the four tapered vias of the first run, and 3 shorts on M2) through
the tenth, and then grew to 53, 85, 152 and 147 by the forty-fourth, when it
was stopped; the marker report is written only at the end, so the three
shorts were not located. The route of every resynchronization stage was then
made to run in passes (``resync_route_changes``): the first pass ends after
ten iterations, and each further pass routes again, from global routing on,
the nets that the markers name, the third pass with the router's full
iterations.

The third patch run had both fixes and the passes. The clock roots' rule was
held off six nets, and no spacing marker came back: its first pass went from
648 markers to 4 and 3 and ended its tenth iteration with three shorts on M2,
each between a new net and another one, at the very boxes of the first run's
three shorts (``(120.92, 83.74)`` ``_000499_`` / ``net24240``, ``(119.52,
78.41)`` ``_020595_`` / ``resync__063092_``, ``(113.67, 84.19)``
``net24243`` / ``net24891``; ``net24240`` and ``net24243`` are the local
scan-enable nets that replaced ``scan_en`` there). The second pass routed
those six nets again from global routing on and ended with the same three
shorts at the same boxes, so the run was stopped in its third pass. In the
first run's DEF, ``_000499_`` makes an M2 jog between two M3 wires at
``y = 83.745``, which is where the new register's SE pin is reached on M2: the
boxes follow the places of the new cells, not the nets. The later passes
were then made to move the new cells within a micron of a marker to other
free sites (a placement blockage over the old place, two free sites either
side, every other cell locked) and route all their nets again with the nets
of the markers.

The fourth patch run (``make resync`` on commit 923f9fb) gave, by iteration:

.. code-block:: text

   pass 1 (574 nets):                       648 47 26 4 4 3 3 3 3   three shorts, the same three boxes
   pass 2 (49 new cells moved, 119 nets):   225 26 26 8 8 7 7 7 7   the same three shorts, one more short
                                                                    and three end-of-line markers beside them
   pass 3 (40 new cells moved, 102 nets):   219 28 18 11 11 11 11   the router stopped at its tenth iteration
                                                                    with 11 markers, and the stage stopped

Its last report (``8_1_patch_route_drc.rpt``, since overwritten by later runs) held
five shorts and six end-of-line keep-out markers on M2: the three shorts of
every run at their boxes, ``_000508_`` / ``net24240`` at ``(121.17, 83.11)``,
``_063721_`` / ``net24243`` beside it, and ``u_plate_buffer.macro_address_q[2][9]``
against the pin of the moved new register ``u_plate_input.position_q[3]_reg``
at ``(115.05, 80.64)``. ``resync_route_clean`` stopped the stage on them, so no
``8_1_patch`` database was written.

Moving cells thus only added markers. The moves took ``u_plate_buffer.wait_count_q[13]_reg`` from the row at
``y = 83.70`` to the one at ``y = 83.16``, yet the short of ``_000499_`` and
``net24240`` stayed at ``(120.92, 83.74)``. In the start database that box
lies over a start cell (``_125378_``, XOR2xp5, none of whose nets is in the
marker), and the other two boxes lie over filler cells, where the patch put new
cells. The markers therefore follow neither the new cells nor the pairs of
nets routed again: both nets of each short were routed anew from global
routing in passes 2 and 3 and met at the same box. Not yet examined: the
global-route guides of those nets, which global routing gives them again the
same way, and the pin access of the start registers on ``net24240`` and
``net24243``, the two local scan-enable nets that the new registers joined.

The three boxes are pins of the updated kit's cells. The kit's SDFHx1 has an
M2 bar in its SE pin (``RECT 0.211 0.036 1.229 0.054`` on M2, joining the
pin's two M1 parts), and the first run's diagnostic database shows both scan-enable
shorts on such bars: ``u_plate_buffer.wait_count_q[13]_reg``, a new register
at ``(120.10, 83.70)``, puts its bar at ``y = 83.736`` to ``83.754`` from
``x = 120.31`` to ``121.33``, where the start net ``_000499_`` keeps its M2 jog,
and ``u_plate_input.position_q[1]_reg`` (mirrored, row at ``y = 83.97``) puts
its bar under the M2 wire of the start net ``net24891``. The third box is the
A pin of the new MAJIxp5 ``resync__124286_``, whose M2 landing lies on the
start net ``_020595_``. The start database had routed those start nets over
fillers, or over cells that the patch removed. None of them had lost its
wires, so the route was not given them, and the router kept their wires
through every iteration.

The route (``resync_route_changes`` in ``flow/resync/common.tcl``) now also
takes the wires off every net with a routed shape on M1, V1 or M2 over a new,
resized or moved cell (the cell's box with 36 nm on either side), and the
later passes that moved cells are gone. Three runs followed, at eight
threads:

.. code-block:: text

   run 5   574 + 92 nets    markers by iteration 502 26 6 0; the stage then stopped
                            on nets left without wires (no database written)
   run 6   574 + 92 nets    stopped before the detailed route: 93 nets to route
                            again had no global-route guide
   run 7   574 + 92 nets    guides for those 93 nets; markers 909 51 23 0

Run 5 shows why: incremental global routing gives guides only to nets whose
connections changed, and the detailed router routes only nets with guides,
so the 92 nets over changed cells, and one other net to route again, were
left with no wire. In run 6 a pin of each was taken off and put back, which
did not mark them for global routing; the check that now runs before the
detailed route stopped the stage on the 93 nets without a guide. In run 7,
each net to route again that has no guide gets one on every layer from M1 to
M4, or to the highest layer of its old wires, over the box of those wires and
its pins with 1 um on every side. Its detailed route ended without a marker
after the fourth iteration (27 minutes, 27.0 GB peak), no antenna violation
was found, and the patched database was written
(``build/flow/resync/results/8_1_patch.odb``). Its netlist compared with the
synthesized patched RTL (``compare.py --expect-equal``):

.. code-block:: text

   registers: 7039 synthesized, 7039 in the database, 7036 paired by name, 3 by function, 0 renamed
   clock gates: 67 synthesized, 67 in the database (clones joined), 67 mapped
   endpoints compared: 7977; equal by structure 5267, proved equal 2710, different 0
   differences: 0

The patch adds and removes 824 cells, 0.99% of the start database's 82,835.

The route stage now also stops when its detailed route leaves any marker
(``resync_route_clean`` in ``flow/resync/common.tcl``), which it showed on the
diagnostic run's report (9 markers) and passed on the kit-update ECO's last
route report (none).

The resynchronization repair rounds read the parasitics before the SDC, as
sign-off does, because the SDC picks each port's reference register nearest
the mean clock arrival when it is read. The kit-update rounds read the SDC
first, on a tree without wire delay, which is why the flow read +8.8 ps of
hold at ``g_lane[0].u_lane.in_pixel[28]_reg/D`` where sign-off read +15.5 ps.
A dry run of the same readings on the frozen database gave +30.1 ps in the
kit-update order and +26.8 ps in the sign-off order, with the fast corner
alone, against +26.845 ps from ``signoff run signoff/keyer.toml --only
slack``. ``make resync-port-hold`` records both readings on the start and
final databases; on the 1.1 database of commit d97b372 it gave
(``build/flow/resync/reports/port_hold.txt``):

.. code-block:: text

   start (kit-update) database, kit-update order, slow and fast   +8.8 ps
   start database, sign-off order, slow and fast                  +18.1 ps
   start database, sign-off order, fast alone                     +18.0 ps
   1.1 database, kit-update order, slow and fast                  +16.1 ps
   1.1 database, sign-off order, slow and fast                    +17.9 ps
   1.1 database, sign-off order, fast alone                       +17.8 ps

each at ``g_lane[0].u_lane.in_pixel[28]_reg/D``, which is also the worst hold
endpoint from any data port in every reading. So the flow's +8.8 ps on the
kit-update database comes from its order of reading, not from the layout:
read as sign-off reads it, the same endpoint has +18.0 ps.

The V1 keep-outs of the resynchronization route are found by query, for
every pin of every new or resized cell. The same query on the frozen
database finds 761 clock-gate pins with in-cell V1 cuts and 6 clock nets
with a routed cut inside a keep-out, so applying it to the release 1.0
databases would change them. The kit-update ECO keeps its one named pin.

Timing rounds, cut keep-outs and final database
-----------------------------------------------

``make resync-flow`` then ran the later stages on the patched database of run
7, at eight threads (commit d13a725; the later commits change records only).
Each timing round reads the parasitics extracted from the wires of the stage
before, repairs at the slow corner for setup and at the fast one for hold, and
routes the changed nets with the route above. The flow's own timing, before
and after each round (the figures after a round count new nets without
wires):

.. code-block:: text

   8_1_patch, before round 1   setup -369.9 ps (TNS -8,829.4 ps)  hold +5.6 ps   46 slew, 1 capacitance misses
                               worst: u_frame_set_gate.u_icg_part23/ENA (24 failing in that unit),
                               u_config_sync.u_set_acknowledge_sync.d_reg/D -189.5 ps,
                               u_plate_buffer.u_write_gate.u_icg_part6/ENA -22.0 ps
   round 1 (8_2_repair)        18 buffers on 5 nets, 3 hold buffers, 18 cells resized (13 by Vt),
                               1 pin swap; 21 cells added, 10 resized, 5 moved
                               route: 48 + 45 nets (17 given guides), markers 312 19 7 0, 22 min
   8_2_repair, before round 2  setup -80.8 ps (TNS -735.1 ps, 17 endpoints)  hold +15.4 ps
                               worst: u_frame_set_gate.u_icg_part21/ENA
   round 2 (8_3_repair)        8 cells resized (4 larger, 4 by Vt), no hold miss; 2 moved
                               route: 26 + 11 nets (1 given guides), markers 106 1 5 0, 24 min
   flow estimate after round 2 setup +10.2 ps, hold +15.4 ps

The setup misses after the patch lie in three units that the patch changed:
24 endpoints of the frame-set clock gate (its clones' enables), the set
acknowledge's synchronizer input and 7 endpoints of the plate buffer. Their
paths were not read one by one.
The port hold that the kit-update rounds and sign-off read apart
(``g_lane[0].u_lane.in_pixel[28]_reg/D``) read +17.7 ps before round 1 and
+17.9 ps before round 2, in the sign-off order.

The cut keep-out stage (``8_4_cuts``) queried 453 new or resized cells, found
53 with in-cell V1 cuts on 159 pins, and no routed cut inside a keep-out, so it
kept every wire. The final stage wrote ``6_final`` (database, DEF, GDS and
SPEF) and the generated ``[frozen]`` table: 468 standard cells excepted, each
with its reason (removed, or resized and moved by legalization), and the six
macros unchanged. ``make handoff-views-resync`` wrote the views at SS, TT and
FF, one session a corner; ``checks/handoff_pins.py`` found the same 351 signal
pins, 2 supply pins and 353 model pins a corner as the kit-update views, in
name, direction, edge, order and shape. The views are committed under
``views/resync/`` and the table as ``signoff/keyer_resync_frozen.toml``.

The first ``signoff run signoff/keyer_resync.toml --record`` on that database
(commit 5e8a393) passed lock, rebuilt, size, design, structure, bench,
coverage, placement, equiv, crossings, frozen (468 changes allowed by the
generated list), electrical, parasitics, slack (36 items), corners and lvs,
and failed ``grid``::

   fail pins: 1190086 supply pins are on no net of their kind (global_connect ties cells
   that were added late): FILLER_0_10/VDD, FILLER_0_10/VSS, ...

A count on the database gave 1,189,256 filler pins and 830 pins of 415 other
cells (the 394 cells of the patch and the 21 of the first round) on no net,
and none on the kit-update database. That database keeps no global
connection rules (``ODB-0378``, "Global connections are not set up", in the
log of every resynchronization stage), so each stage's ``global_connect`` did
nothing. The run was stopped by hand after ``lvs``; it wrote no row. The
final stage (``flow/resync/relib.tcl``) now adds the rules of the flow's power
grid, connects every cell and stops if a supply pin stays open; only that
stage ran again.

Sign-off of the 1.1 database
----------------------------

The second ``signoff run signoff/keyer_resync.toml --record`` (database of
commit d97b372, views rebuilt from it) ended ``SIGNOFF PASS keyer-resync: 30
passed; not applicable: antenna, levels, faults, record``
(``runs/signoff_resync.txt``, row ``keyer-resync`` of ``runs/signoff.csv``).
Setup is +2.1 ps at SS on ``u_plate_input.position_q[4]_reg`` to
``u_frame_set_gate.u_icg_part21/ENA``, the patched enable path that round 1
left at -80.8 ps in the flow's reading; hold is +15.4 ps at FF in both modes;
shift setup +293.3 ps. The grid check passed with every supply pin on its
net. ``faults`` does not apply: the configuration lists no ``[[fault]]`` case.

The project's own checks on the 1.1 database (``make own-checks-resync``) all
passed: scan shift (16 chains, 7,036 flops, lengths in the integration notes),
four-state, the clock tree at SS (insertion 225.5 to 284.9 ps, skew 59.4 ps)
and FF (140.1 to 181.0 ps, skew 40.9 ps), SLVT share 6.7% of 82,814 cells, and
the exception census. ``make check-faults-resync`` showed each of them and the
utilization check passing on its clean input and failing on its bad one.
``signoff run signoff/keyer_resync.toml --release`` on the same database
ended ``SIGNOFF PASS keyer-resync: 31 passed``
(``runs/signoff_release_resync.txt``). Of the ten further DRC draws
(``make -j 4 drc-coverage-resync``), seeds 1 and 2 ran and passed; seed 2 is
the draw that found the V1.S.2 marker on the first kit-update database. The
other eight have not run, and the windows of the two draws have not been
listed with ``checks/drc_windows.py``.

Release 1.0 databases under the 1.1 tree (DR-21)
------------------------------------------------

Every stage of the frozen flow and of the kit-update ECO is keyed by a hash of
the content of its inputs, and none of those inputs is changed by release 1.1.
The hashes that make computes on the tree of commit 923f9fb equal those of
release 1.0.1 (commit 2443ab8, read from a worktree of that commit):

.. code-block:: text

   synth         ab88f11ee3a212ca93b7a146d0e3807a6d57a2342f1f47ddd3d183d4d2cf4d05
   eco           8c03d28811f960f5b28f866bbe598f712fed96a3134cbbd7ff350e5cbc35c8fa
   update_final  73e6819897b2ab4dbf981e5bf41e219a98a0e51b43ede75652204efb52833137

The build folder's stamps carry the same hashes, so ``make signoff`` on the
1.1 tree runs no stage of either 1.0 database again, and the two databases
that it signs off are the release 1.0.1 rebuilds. The resynchronization ECO
reads the kit-update database through a copy (``start.odb``) and writes only
under ``build/flow/resync``. ``signoff run --release`` passed on both 1.0
databases from the 1.1 tree (``runs/signoff_release_1_1.txt``): ``SIGNOFF
PASS keyer``, 31 passed, and ``SIGNOFF PASS keyer-update``, 32 passed.

Active bank after a fabric reset
--------------------------------

The register port kept its own copy of the active flare bank. A fabric reset
set it to 0 while the video kept reading its bank, and every acknowledged swap
toggled it. After a fabric reset while the video read bank 1, ACTIVE_BANK named
the other bank, and the next restore sent that bank to the video, which then
read rows that software had replaced or never swapped in. Release 1.0 and the
1.1 RTL of the database of commit d97b372 have this fault.

The fix is part of ``eco/rtl.patch``. ``keyer_flare_banks`` gives its active
bank as an output, ``keyer_config_sync`` brings it to fab_clk through a
``keyer_sync`` and one more flop, and ``keyer_ahb`` loads it into its copy
whenever the settings channel is idle and the video domain is ready. The
extra flop makes the bank's fall at a video reset reach the port no earlier
than the video's not-ready level, so the copy holds through a video reset and
the restore sends the bank from before it. At an acknowledge the copy still
takes the restored bank or toggles on a swap. Synthesis of the patched RTL
names the new crossing ``u_config_sync.u_video_bank_sync.d_reg`` to
``stage1_q_reg``, which ``signoff/keyer_resync.toml`` lists with the other
vid_clk to fab_clk synchronizers.

The two cases of the fault report run at the end of ``test=fabric_reset``
(the bench keeps its twelve runs) and alone as ``test=bank_reset``. The
bench's reference of the port follows the video's bank as the interface now
states it.

.. table:: The 1.1 bench before and after the fix (LANES = 2)

   ========================= ============================ ==================
   run                       unmended 1.1 RTL             mended 1.1 RTL
   ========================= ============================ ==================
   ``test=bank_reset``       fail, 533 errors             pass
   ``test=fabric_reset``     fail, 246 errors             pass
   ``test=reset_min``        fail, 1 error                pass
   other nine runs           pass                         pass
   mutant without the        -                            fabric_reset and
   not-ready term                                         bank_reset fail
   ========================= ============================ ==================

Typical lines on the unmended RTL:

.. code-block:: text

   case 1 step 6, after the acknowledge: STATUS reads 00000004, ACTIVE_BANK 1, expected 0
   case 2 step 6: 304 of 304 output pixels show rows other than 100 of bank 1 (last seen 700)
   case 2 step 7: 304 of 304 output pixels show rows other than 700 of bank 0 (last seen 100)

Sweeps of 24 seeds of ``fabric_reset``, ``reset_min`` and ``bank_reset`` pass
on the mended RTL. ``bank_reset`` also passes at LANES = 1 and fails there on
the unmended RTL. Cycles 1 to 4 after a fabric reset's release read
ACTIVE_BANK 0 and cycle 5 reads the video's bank on every seed. A probe of
2,760 trials over 72 clock phases, not kept in the bench, put the change-over
between a restore of bank 0 and of the video's bank at a video reset that
begins 0.4 fab_clk cycles after the release. The 1.1 model keeps the bank
across a fabric reset already, and now restores the defaults after a fabric
reset alone; its test runs both cases at LANES 1 and 2 (249 passed).
``signoff run signoff/keyer_resync.toml --only
lock,design,bench,mutants,coverage`` passed on the mended sources (commit
616d760, 132 s at -j 6): 28 of 30 and 19 of 20 mutants, 99.7% of lines and 98.7% of
branches.

Found while the cases ran and not fixed: the bench predicts the flare region
from the transfer index, which is the pair index only with LANES = 2, so with
LANES = 1 every stream run fails on the region (``bank_reset`` passes there
because all its rows are alike). The bench would also model wrongly a swap
captured before a fabric reset and applied after a new swap request; no run
makes that case.

``signoff run signoff/keyer_resync.toml --only gatesim`` (its own
``--out``) passed all 12 runs on the synthesized netlist of the mended RTL
(``files.synth``, 7,042 flops) in 142 s and failed the final netlist's item,
whose database, the one of commit d97b372, was built before the fix. The
sign-off of the database with the fix below passed gatesim on both netlists
(24 items).

``make resync`` then started on the kit-update database rebuilt on this tree
(*Clean rebuild*). Its patch stage with the fix, on commit ec74a31:

.. table:: Patch of the 1.1 database with the bank fix, by unit

   ================ ======= =======
   unit             added   removed
   ================ ======= =======
   keyer            94      142
   u_ahb            9       3
   u_config_sync    10      16
   u_frame_set_gate 2       9
   u_plate_buffer   205     228
   u_plate_input    91      0
   u_video_input    32      37
   total            443     435
   ================ ======= =======

That is 878 cells added or removed, 1.06% of the start database's 82,835
(the patch before the fix added 394). The fix's own registers are the three
fab_clk flops of the bank synchronizer, on the scan chain of fab_clk beside
``fab_write_row[40]_reg``; the video's bank flop is the start database's
``u_flare_banks.active_q_reg``, paired by function and renamed to the
synthesized name, one of 39 renamed registers. 652 nets were routed again
for their pins and 129 for wires over changed cells (130 of them with guides
from their old wires); the detailed route's markers were 1,157, 118, 48 and 0
after four passes. The patched netlist equals the synthesized 1.1 RTL (7,042
registers, 0 differences).

Timing round 1 read the patched database from its extracted wires at -459.7
ps of setup (TNS -12,368.7 ps), on the enable of the frame-set clock gate
(``u_frame_set_gate.u_icg_part23/ENA``) as in the run before the fix, and
-275.5 ps at ``u_config_sync.u_set_acknowledge_sync.d_reg/D``; hold +8.1 ps,
51 slew and 1 capacitance misses. After its repairs the resizer's estimate,
with the new nets unwired, was +10.2 ps of setup and +15.2 ps of hold, with
no slew or capacitance miss. Its route took 53 nets for their pins and 57
for wires over 32 changed cells, and ended with 0 markers after four passes
(341, 29, 37, 0). Round 2 read round 1's routed database from its extracted
wires at -73.5 ps of setup (TNS -580.5 ps, 16 endpoints, all on the enables
of ``u_frame_set_gate``; -80.8 ps before the fix) and +15.1 ps of hold, and
its repairs gave an estimate of +10.2 ps and +15.1 ps. Its route took 22
nets for their pins and 6 for wires over 8 changed cells, and ended with 0
markers after four passes (105, 27, 6, 0).


The cut keep-out stage then queried 501 new or resized cells of the bank-fix
database and found 57 with in-cell V1 cuts on 171 pins. One routed cut, of
``net24237``, stood in a keep-out; the stage routed that net again (16, 1,
1 and 0 markers after four passes) and found no cut left in a keep-out. The
flow read the routed database from its extracted wires at +9.6 ps of setup
(``u_frame_set_gate.u_icg_part21/ENA``; no endpoint fails), +15.1 ps of hold
and no slew or capacitance miss. The final stage wrote ``6_final`` and the
generated ``[frozen]`` table: 474 standard cells excepted, six macros
unchanged. ``make handoff-views-resync`` wrote the views, one session a
corner, and ``checks/handoff_pins.py`` found the same pins as the kit-update
views; views and table are those of commit e09d1cd. The whole run, from the
cut keep-out stage to the final stage, took 26 minutes at eight threads.

Sign-off of the 1.1 database with the bank fix
----------------------------------------------

``signoff run signoff/keyer_resync.toml --record -j 8`` on the database that
``make resync`` builds on commit 6a57875 (frozen table and views of commit
e09d1cd) ended ``SIGNOFF PASS keyer-resync: 30 passed; not applicable:
antenna, levels, faults, record`` (``runs/signoff_resync_bank_fix.txt``,
row ``keyer-resync`` of ``runs/signoff.csv``, which it replaced). Its
figures:

.. code-block:: text

   setup, func, SS      +9.6 ps   u_plate_input.position_q[2]_reg/QN to u_frame_set_gate.u_icg_part21/ENA
   hold, func, FF       +15.1 ps  u_plate_input.position_q[6]_reg/QN to u_plate_input.position_q[5]_reg/SI
   hold, shift, FF      +14.8 ps  vid_rst_n to u_reset_sync.stage1_q_reg/D
   setup, shift, SS     +288.6 ps
   clock pin slew, TT   39.4 ps
   vid_clk port skew    34.7 ps at SS (limit 50 ps)
   cells                66,558 logic cells, 82,856 placed, 7,042 registers
   frozen               501 cells added, 474 removed, 1,261 nets routed again
   routing              368,879 um, 762,459 vias, 0 violations
   IR drop              VDD 2.06%, VSS 1.61%
   power                72.71 mW at TT on test=workload
   coverage, mutants    99.7% lines, 98.7% branches; 28 of 30, 19 of 20

The project's own checks on it (``make own-checks-resync``) passed: scan
shift (16 chains, 7,039 flops; the lengths are in the integration notes),
four-state, the clock tree at SS (insertion 225.6 to 285.3 ps, skew 59.7 ps)
and FF (141.1 to 181.1 ps, skew 40.1 ps), SLVT share 6.7% of 82,856 cells
and the exception census. ``make check-faults-resync`` showed each of them and
the utilization check passing on its clean input and failing on its bad one.
``make resync-port-hold`` read the port hold endpoint
``g_lane[0].u_lane.in_pixel[28]_reg/D`` on this database at +15.5 ps in the
kit-update order, +17.2 ps in the sign-off order with both corners and +17.3
ps with the fast corner alone (the start database as above: +8.8, +18.1 and
+18.0 ps).

Swap captured before a fabric reset
-----------------------------------

A plate start-of-frame can capture an update with SWAP just before a fabric
reset. The reset drops the request, but the video keeps the captured set and
applies it at its next start-of-frame. In release 1.0 and in the 1.1 RTL of
commit 6a57875, the term ``swap_done && offer_captured_q`` of
``vid_set_take`` then acknowledged whatever request was up at that moment.
An update requested after the reset could not be captured before, since a
capture needs ``!offer_captured_q``, which the fabric reset leaves set, so it
was acknowledged without ever being captured and its settings and swap were
lost. The register port's copy of the bank took the video's bank only with
the settings channel idle, so it also missed the bank change of that swap
while the new request waited: ACTIVE_BANK gave the old bank, and a video
reset in that time restored it.

The fix is part of ``eco/rtl.patch``:

- ``keyer.sv``: ``offer_dropped_q`` is set while a captured swap waits and its
  request has fallen (``offer_captured_q && !vid_set_valid``) and cleared by
  the next capture. It withholds that swap's acknowledge, and the new request
  is captured by the next plate start-of-frame.
- ``keyer_ahb.sv``: the copy takes the video's bank whenever the video domain
  is ready and either the channel holds no acknowledge and no settle time
  (``fab_set_unanswered`` of ``keyer_config_sync``) or the set last sent moves
  no bank (``set_moves_bank_q``, 0 after a plain update, 1 after a restore, a
  swap or a fabric reset). The acknowledge of a restore or swap still sets or
  toggles it.
- ``keyer_config_sync.sv``: the bank leaves the video domain through two
  flops (``vid_bank_delay_q``). The first version of the fix had none. Worked
  through by hand, it let a video reset one or two cycles after a swap took
  effect pass the new bank through the synchronizer while the swap's
  one-cycle acknowledge was cut, so the restore would have applied the still
  pending swap a second time. No bench run makes that case.

The fix adds three ``vid_clk`` registers (``offer_dropped_q``,
``vid_bank_delay_q[1:0]``) and one ``fab_clk`` register
(``set_moves_bank_q``) and no crossing.

The 1.1 testbench runs the cases as ``swap_reset_cases`` at the end of
``test=fabric_reset`` and alone as ``test=swap_reset``. Bank 1 holds rows of a
zero matrix and offsets 100 and is read, bank 0 rows of 400. CONTROL = 3 is
captured by a plate start-of-frame with the video held back, a fabric reset of
two cycles follows, and the settings are written again with gain 0x0813 and
CONTROL = 1 or 3, at fab_clk 2.5 ns and 4 ns. While the new update waits,
CONTROL, STATUS (read back to back from the video's start-of-frame, and once
40 fab_clk cycles after it) and, with SWAP, a coefficient write are checked.
The frames show rows 400 with the old gain, then the new set. Video resets
begin 3, 16, 20, 24, 37 and 80 ns after that start-of-frame. The bench model
marks a swap captured for a dropped request as stale: it moves the video's
bank and answers no request. ACTIVE_BANK is now also checked while a
requested swap waits.

.. table:: The 1.1 bench on three versions of the RTL (LANES = 2)

   ============================= ========================= ========================= ==============
   run                           RTL of commit 6a57875     acknowledge mended only   mended
   ============================= ========================= ========================= ==============
   ``test=swap_reset``           fail, 505 errors          fail, 490 errors          pass
   ``test=fabric_reset +seed=7`` fail, 495 errors          fail, 265 errors          pass
   ``test=bank_reset``           pass                      pass                      pass
   ============================= ========================= ========================= ==============

First lines of each failure:

.. code-block:: text

   6a57875:  register 0x004 reads 00000000, expected 00000001
             CONTROL shows no pending update before a plate start-of-frame could have captured it
   ack only: register 0x008 reads 00000004, expected 00000000   (ACTIVE_BANK 1, the video reads bank 0)

``test=swap_reset`` passed on the mended RTL with eight seeds, and at LANES = 1
with two, where the RTL of commit 6a57875 fails it. Ten seeds each of
``test=fabric_reset`` and ``test=reset_min`` passed, and so did the twelve
runs of the command. A sweep of video resets 10 to 26 ns after the
start-of-frame, six seeds, a scratch copy of the bench not kept, gave the
restored bank by the edge at which the reset acts, counted from the edge that
accepted the start-of-frame:

.. code-block:: text

   fab_clk 2.5 ns   bank from before the swap up to edge 20, the moved bank from edge 21
   fab_clk 4 ns     bank from before the swap up to edge 21, either at 22, the moved bank from 23

The bench takes the bank from before the swap below edge 18 and either bank
below edge 20 plus two fab_clk cycles, rounded up to whole vid_clk cycles,
counting the edge at which its model starts the reset, three vid_clk edges
after the first edge with ``vid_rst_n`` low (see "Interface windows after a
fabric reset" below).

The 1.1 model cleared a pending swap whenever the video took a swapped set.
It now does so only for a set captured for the request still held; its new
test fails on the unmended model (``write_shadow`` accepted while the new
swap is pending) and the model passes 253 tests.

``signoff run signoff/keyer_resync.toml --only lock,design,bench,mutants,coverage``
passed on the mended sources (commit 1a0a88b, ``-j 6``): 99.8% of lines
(801 of 803), 98.8% of branches (317 of 321), 28 of 30 and 18 of 20
mutants. Its survivors are the three of release 1.0,
on lines moved by the patch (``keyer_config_sync.sv`` 309, ``keyer_flare_banks.sv``
172, ``keyer_ahb.sv`` 219), and one new: ``'!fab_set_acknowledge' stuck at 1``
in ``fab_set_unanswered`` (``keyer_config_sync.sv`` 124). At the
specification's clocks the settings acknowledge falls within three fab_clk
cycles of the done, before the four-cycle settle time ends, so the settle time
alone keeps both the channel and the copy of the bank busy; the term is
redundant there, as it was in ``fab_set_idle`` before. A trial with vid_clk at
10 ns, outside the specification, started the next request under a high
acknowledge and caught the mutant, but the bench model's capture timing,
which assumes the specification's clocks, failed the mended RTL too, so the
trial was not kept. The survivor stays listed.

The first ``make resync`` with the fix (commit df6dc86) stopped in its patch
stage before routing::

   Error: patch.tcl, 336 resync: net24697 lost its driver but still feeds u_ahb.register_set\[154\]_reg

The comparison had found the input cones of 67 held-bus registers
(``fab_set[*]_reg``) different from the start database's, although their
RTL did not change: the new register ``set_moves_bank_q`` reads the held
bus's next value, and synthesis shared that logic differently. The patch
replaced those cones. In the start database, hold buffer ``hold24714``
drives both a NAND2 of one of them and the scan input of
``u_ahb.register_set[154]_reg``, so it lost its function but not its load.
The patch script now keeps a cell that still drives a scan input, or an
input of a kept cell that drives something (commit 181ad12); the second run
kept 27 such cells.

The second run, on commit 181ad12, at eight threads:

.. code-block:: text

   compare   registers: 7046 synthesized, 7039 in the database, 6982 paired by name, 18 by function, 24 renamed
             endpoints compared: 7962; equal by structure 5246, proved equal 2580, different 136
   patch     540 cells added (22 registers), 547 removed (15 registers), 27 kept on the scan path
             DRT-1231 on frame_set_q[128]_reg/D in the first attempt; routed again with its access point
             868 + 287 nets routed again, markers 3021 166 75 2 0
             patched netlist: 7046 registers, 0 differences from the synthesized RTL
   round 1   before: setup -417.5 ps (TNS -10,328.0 ps), hold +3.6 ps, 37 slew and 1 capacitance misses
             worst: u_frame_set_gate.u_icg_part23/ENA (24 failing), u_plate_input.position_q[5]_reg/D -107.0 ps,
             u_plate_buffer.u_write_gate.u_icg_part6/ENA -52.9 ps, offer_captured_q_reg/D -26.8 ps,
             u_config_sync.u_set_acknowledge_sync.d_reg/D -19.0 ps
             27 cells added, 8 resized, 2 moved; 63 + 69 nets routed again, markers 36 15 0
   round 2   before: setup -86.2 ps (TNS -515.8 ps, 9 endpoints of u_frame_set_gate), hold +15.3 ps
             8 cells resized; 19 + 6 nets routed again, markers 10 1 0
   cuts      606 new or resized cells, 61 with in-cell V1 cuts on 183 pins, no routed cut in a keep-out
   final     setup +10.6 ps, hold +15.3 ps, no slew or capacitance miss; 586 standard cells excepted

The patch adds and removes 1,087 cells, 1.31% of the start database's
82,835. ``make handoff-views-resync`` wrote the views, one session a corner,
with the same pins as the kit-update views (commit abf0257).

Sign-off of the 1.1.1 database
------------------------------

``signoff run signoff/keyer_resync.toml --record -j 8`` on the database of
commit 181ad12 (frozen table and views of commit abf0257) ended ``SIGNOFF
PASS keyer-resync: 30 passed; not applicable: antenna, levels, faults,
record`` (``runs/signoff_resync_swap_fix.txt``, row ``keyer-resync`` of
``runs/signoff.csv``, which it replaced). Its figures:

.. code-block:: text

   setup, func, SS      +10.6 ps  g_lane[1].u_lane.u_recon.alpha_reciprocal[26]_reg/QN to ...g_channel[2].high15_q[23]_reg/D
   hold, func, FF       +15.3 ps  u_ahb.register_set[144]_reg/QN to fab_set[144]_reg/D
   hold, shift, FF      +15.3 ps  vid_rst_n to u_reset_sync.stage1_q_reg/D
   setup, shift, SS     +283.1 ps
   clock pin slew, TT   39.5 ps
   vid_clk port skew    35.2 ps at SS (limit 50 ps)
   cells                65,882 logic cells, 82,849 placed, 7,046 registers
   frozen               586 standard cells excepted, macros unchanged
   routing              369,851 um, 763,439 vias, 0 violations
   IR drop              VDD 2.06%, VSS 1.61%
   power                72.71 mW at TT on test=workload
   coverage, mutants    99.8% lines, 98.8% branches; 28 of 30, 18 of 20
   rtl                  1,218 of 22,232 compare points on 20,000 random cycles, the rest proved

The vias were counted in the DEF's routed nets, as for the earlier
databases. The project's own checks on it (``make own-checks-resync``)
passed: scan shift (16 chains, 7,043 flops; the lengths are in the
integration notes), four-state, the clock tree at SS (insertion 225.7 to
285.2 ps, skew 59.5 ps) and FF (140.3 to 181.2 ps, skew 40.9 ps), SLVT share
6.7% of 82,849 cells and the exception census. ``make check-faults-resync``
showed each of them and the utilization check passing on its clean input and
failing on its bad one. ``make resync-port-hold`` read
``g_lane[0].u_lane.in_pixel[28]_reg/D`` at +8.7 ps in the kit-update order,
+17.8 ps in the sign-off order with both corners and +17.6 ps with the fast
corner alone (start database: +8.8, +18.1 and +18.0 ps).
``signoff run signoff/keyer_resync.toml --only gatesim`` had passed the 12
runs on the synthesized netlist of the mended RTL (176 s) before the
database existed; the recorded run passed gatesim on both netlists.

Interface windows after a fabric reset
--------------------------------------

Two statements of *Illampu-KEY interface* were corrected; documents only,
nothing was run for them.

- Register map: a video reset that begins 13 vid_clk cycles plus two fab_clk
  cycles or more after the edge that accepted the start-of-frame of an update
  captured before a fabric reset restores the bank that the swap moved to.
  The sentence said 18 vid_clk cycles and two fab_clk cycles, which holds
  only at fab_clk 400 MHz. The video's bank changes 15 edges after that
  edge and leaves the video domain through the two flops
  ``vid_bank_delay_q``; the video's not-ready flag rises at the fifth edge
  of the reset; the register port's copy takes the bank only if it passes
  its synchronizer and the extra flop ``fab_video_bank_q`` before the
  not-ready flag passes its synchronizer, two fab_clk edges apart. The flops
  were read in the release 1.1.1 RTL patch; the edge counts and the measured
  changes (at fab_clk 2.504, 4 and 10 ns: the moved bank from 18, 21 and 31
  vid_clk cycles) come from the case reported and were not run here. The
  bound of 16 vid_clk cycles for the cut is unchanged.
- Requests that meet, settings update and a plate start-of-frame: the end
  of a restore, a request on the settings channel, now starts the 8 fab_clk
  cycles of the count as a commit in flight and a fabric reset's release do.

The testbench was not changed. Counted from the first edge with
``vid_rst_n`` low, it takes the bank from before the swap up to 14 vid_clk
cycles and the moved bank from 17 cycles plus two fab_clk cycles, rounded
up; it does not check the interface's cycle 15 or its first four cycles of
the moved bank. Its capture deadline for an update counts a commit in flight
and a fabric reset's release but not the end of a restore, so it is
stricter than the interface there; the sign-off runs of the bench pass.
