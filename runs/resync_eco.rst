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

The three survivors are those of release 1.0, in modules that the patch does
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
into the vid_clk chains, each after the nearest register of its domain. Its
incremental detailed route had not ended when this record was written, so
the repair rounds, the cut keep-outs, the final database, its hand-off views,
the ``keyer-resync`` sign-off, the own checks and the DRC draws on it have not
run. Release 1.1 is not declared.

The resynchronization repair rounds read the parasitics before the SDC, as
sign-off does, because the SDC picks each port's reference register nearest
the mean clock arrival when it is read. The kit-update rounds read the SDC
first, on a tree without wire delay, which is why the flow read +8.8 ps of
hold at ``g_lane[0].u_lane.in_pixel[28]_reg/D`` where sign-off read +15.5 ps.
A dry run of the same readings on the frozen database gave +30.1 ps in the
kit-update order and +26.8 ps in the sign-off order, with the fast corner
alone, against +26.845 ps from ``signoff run signoff/keyer.toml --only
slack``. ``make resync-port-hold`` records both readings on the start and
final databases. It has not run on the kit-update database.

The V1 keep-outs of the resynchronization route are found by query, for
every pin of every new or resized cell. The same query on the frozen
database finds 761 clock-gate pins with in-cell V1 cuts and 6 clock nets
with a routed cut inside a keep-out, so applying it to the release 1.0
databases would change them. The kit-update ECO keeps its one named pin.
