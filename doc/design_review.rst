Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. A second review of the plan added DR-13 to DR-18.
Each row gives the failing case, its severity, the change made or the reason
for none, and the testbench run or flow run that covers it. Runs are named by
their plusargs in ``design.json``.

.. table:: Findings

   ====== ========================================================== ======== ============================================================ ==========================
   no.    failing case                                               severity fix or reason                                                covered by
   ====== ========================================================== ======== ============================================================ ==========================
   DR-1   With readys computed from flopped inputs only, each line   high     Each valid feeds the other stream's ready flop, one AND       ``test=workload``,
          handover costs a cycle, and 1,920-pair lines settle at              deep, and the handover rule is stated in the specification.   ``test=handover``
          1.999 Gpixel/s against the required 2.0.
   DR-2   The swap took effect when start-of-frame reached the flare medium   The swap takes effect at the bank address stage, and the      ``test=swap``
          stage, after the first three reads of the frame had used            bank select travels with the read to the multiplexer.
          the old bank.
   DR-3   A coefficient access after a swap request, with no video   high     An access while a swap is pending gets an ERROR at once, and   ``test=swap``
          arriving, holds the bus for good.                                   CONTROL shows the pending swap.
   DR-4   Back-to-back row writes overwrite the staging row before   medium   Row writes are acknowledged, and the next coefficient access  ``test=ahb``
          the video side has captured it.                                     waits (at most 16 wait states) for the acknowledge.
   DR-5   Toggle handshakes lose their parity when one domain alone  high     Four-phase level handshakes. A side in reset drives its       ``test=reset_handshake``
          is reset, so an update is reported but never applied.               levels low, a waiting coefficient access ends in ERROR, and
                                                                              a pending update is applied with the restore.
   DR-6   With every AHB input registered first, a byte write        high     The address phase is decoded before the response flops, and   ``test=ahb``
          completes with OKAY, or every IDLE needs a wait state.              reads take one wait state with HRDATA from a flop.
   DR-7   After a short video line only the video resynchronizes,    medium   Each buffer carries its plate line's start-of-frame flag,      ``test=markers``
          so video line y is keyed against plate line y + 300 for             and a marker error in either stream flushes both buffers
          good.                                                               and resynchronizes both.
   DR-8   A transfer is accepted into logic in reset, and an AHB     medium   The readys are cleared by the synchronized reset a cycle      ``test=video_reset``,
          transfer right after HRESETn is lost behind a                       before the core, and ``fab_rst_n`` is used directly as a       ``test=fabric_reset``
          synchronizer.                                                       synchronous reset.
   DR-9   At 6,000 um2 of cells with the core height held at 185     high     The floorplan script chooses the core height between 175 and  CI floorplan check,
          um, the aspect is 1.23 against the required 1.3.                    190 um with the width, aiming at an aspect of 1.45.           goal ``die_aspect``
   DR-10  A settings update while start-of-frame crosses the         medium   The set is captured at the plate's start-of-frame and         ``test=settings``
          pipeline gives the matte and the flare different sets for           travels with the frame, and each stage loads its copy as
          a frame.                                                            the start-of-frame passes.
   DR-11  Trial synthesis could choose LANES = 1, which cannot       medium   No change. LANES = 1 is allowed once trial synthesis gives    trial synthesis record
          reach 2.0 Gpixel/s.                                                 the area, and its throughput miss would stay listed.          in ``runs/``
   DR-12  The specification's cell ceiling is twice the estimate,    medium   No change to the limits. The synthesized count is reported    ``checks/clock_tree.tcl``
          and its limits hold no insertion or skew goal.                      against 51,000, and the project's clock script measures
                                                                              every vid_clk sink, SRAM clock pins included, at each corner
                                                                              and fails over 350 ps of insertion or 80 ps of skew.
   DR-13  A video pair accepted in the cycle after the last pair of  high     No skid storage. Each valid also feeds its own stream's       ``test=stalls``
          a line enters a skid buffer while its plate line is                 ready flop, so ready falls right after the last pair when
          incomplete and leaves about 100 cycles late.                        the next plate line is not complete.
   DR-14  A video frame with missing lines meets a buffer without    high     A video start-of-frame that differs from its buffer's flag,   ``test=markers``
          the start-of-frame flag, and both streams stop for good.            in either direction, is a marker error. Open: with a plate
                                                                              source that is not paced to the video, the streams can
                                                                              restart a frame apart and stay so (seen in ``test=markers``
                                                                              and in the model's strict expected failures). Closed in
                                                                              release 1.1 by DR-19.
   DR-15  After a flush the plate resynchronizes on a later frame    high     While resynchronizing, the video is accepted and discarded,   ``test=markers``
          than the video, which waits for it and stalls live video            the plate locks on a start-of-frame only while the video is
          or hangs.                                                           two lines into its frame, and the video is held for at most
                                                                              about two lines. A frame one line longer in the video than
                                                                              in the plate can cost more than one extra frame. Closed in
                                                                              release 1.1 by DR-19.
   DR-16  The asynchronous assertion of ``vid_rst_n`` reaches the    high     The reset is synchronized on assertion too, and clears the    ``test=video_reset``,
          ready outputs and flop inputs in their setup window, so             readys a cycle before the core, with no combinational gate    ``test=reset_min``
          the crossbar loses or repeats a pair.                               on the outputs.
   DR-17  A video reset alone returns the settings and the active    high     The register port keeps the applied set and bank, and         ``test=video_reset``
          bank to defaults while the register file still shows the            restores them after a video reset before the streams
          applied values.                                                     restart. Defaults hold after a reset of both domains.
   DR-18  A swap requested with new region boundaries between the    medium   The swap is part of the settings set. It is captured at the   ``test=settings``
          plate's and the video's start-of-frame takes effect a               plate's start-of-frame and takes effect at the same frame's
          frame before the boundaries.                                        video start-of-frame.
   ====== ========================================================== ======== ============================================================ ==========================

Release 1.1
-----------

After release 1.0, the model's two strict expected failures and the open parts
of DR-14 and DR-15 showed that resynchronization can stop both streams for
good with a frame-buffer engine that stays a line ahead of the video. Release
1.1 changes the RTL for that reason alone, as a functional ECO on the
kit-update database. Its plan was reviewed in the same way before the change.
Runs named here are those of the release 1.1 design description
(``eco/design.json``); model tests are in the release 1.1 copy of the model.

.. table:: Findings on the release 1.1 plan

   ====== ========================================================== ======== ============================================================ ==========================
   no.    failing case                                               severity fix or reason                                                covered by
   ====== ========================================================== ======== ============================================================ ==========================
   DR-19  A bound on every ready hold breaks normal flow control.    high     In resynchronization the plate keeps its start-of-frame      ``test=markers``,
          On a 1080p raster with the plate a line ahead, both                 line and the video is discarded up to its next               ``test=stalls``, model
          buffers are complete for about 12,000 of each line's                start-of-frame. Flow-control waits stay unbounded, and only  ``test_resync.py``
          14,815 cycles, so ending that hold drops a plate line.              the video's wait at a line start for its plate line is
                                                                              bounded (4 W refused edges). Two missing video lines with
                                                                              the line-ahead source pair at video frame 3, and the
                                                                              1080p-like raster never meets the bound.
   DR-20  The bound and the two-frame promise contradicted the       high     Resets behave as in release 1.0. The wait count and the      ``test=video_reset``,
          reset rules: a long video reset, or one released while              two-frame count start when the restore ends.                 ``test=fabric_reset``,
          the fabric is still in reset, must keep the readys low.                                                                          ``test=reset_min``
   DR-21  Release 1.0 and 1.1 RTL side by side in rtl/ give two      high     rtl/, the model and the testbench stay at release 1.0.       ``make signoff``
          definitions of a module, or rebuild both 1.0 databases              Release 1.1 is patches in eco/ that make applies to a copy
          from a changed synthesis hash.                                      under build/, with its own design description.
   DR-22  "No start cell moves" with an except list of removed       medium   Start cells may be resized in place. The except list is      ``frozen`` of
          cells only fails the placement keep, and new cells with             generated from both databases for removed and moved cells,   ``keyer-resync``
          synthesized names read as moved start cells.                        each with its reason, and new cells take a prefix.
   DR-23  STATUS has no bit for a stream that waited too long, and   medium   An expired wait for a plate line is a plate error. It sets   ``test=stalls``
          a new bit would add a crossing.                                     PLATE_ERROR, flushes and resynchronizes, so STATUS and the
                                                                              crossings are unchanged.
   ====== ========================================================== ======== ============================================================ ==========================

Swap captured before a fabric reset
-----------------------------------

After release 1.1 an update requested after a fabric reset was found to be
lost when a swap captured before the reset took effect. The change that mends
it was worked through by hand and reviewed in the same way, by cases at
fab_clk 2.5 ns and 4 ns with either resolution of a metastable first sample,
before its database was built. The review did not cover the coefficient
channels beyond their unchanged code, resynchronization, scan or LANES = 1.

.. table:: Findings on the mend of the swap captured before a fabric reset

   ====== ========================================================== ======== ============================================================ ==========================
   no.    failing case                                               severity fix or reason                                                covered by
   ====== ========================================================== ======== ============================================================ ==========================
   DR-24  A swap captured before a fabric reset takes effect and     high     The swap whose request fell is applied but not acknowledged, ``test=swap_reset``,
          acknowledges the update requested after the reset, which            and the new update waits for its own capture.                ``test=fabric_reset``
          is lost.
   DR-25  While that update waits, the port's copy of the bank       high     The copy follows the video's bank also under a waiting       ``test=swap_reset``,
          misses the stale swap, and a video reset restores the old           request, and pauses only from the acknowledge of a restore   ``test=fabric_reset``
          bank.                                                               or swap to the end of its settle time.
   DR-26  With the copy following under a request, a video reset one high     The bank leaves the video domain two flops late, so its      reasoning only, no run
          or two cycles after a swap passes the new bank but cuts             acknowledge is always up first.
          its acknowledge, and the restore applies the swap again.
   DR-27  After a fabric reset, coefficient writes are accepted      medium   None in release 1.1, as in release 1.0. An ERROR would need  listed as open
          while a captured swap waits, and land in the bank that              the captured swap brought to the port, a new crossing.
          swap makes active.
   DR-28  With a video frame shorter than four fab_clk cycles        low      The interface states that the port follows a stale swap when scratch runs at fab_clk
          (fab_clk 100 ns and 200 ns, 128-cycle frames), the                  the video's next frame lasts four fab_clk cycles or more.    100 and 200 ns
          acknowledge of the swap after a stale one can toggle a
          copy that has not yet seen the stale swap.
   ====== ========================================================== ======== ============================================================ ==========================

The incremental route of the release 1.1 cells can recreate the V1 corner
marker of the kit-update ECO, so its cut keep-out applies to every pin of every
new or resized cell, found by query. On the 1.1 database that commit 6a57875
builds, the query found 57 new or resized cells with in-cell V1 cuts on 171
pins and one routed cut in a keep-out, whose net the stage routed again. The
recorded ``keyer-resync`` sign-off run on that database
(``runs/signoff_resync_bank_fix.txt``) passed ``frozen`` with the generated
list (474 changes allowed), the cover of DR-22, and ``drc`` on its own sample
of 103 windows, and the ten further DRC draws of that database passed.

The stage hashes read whole files, comments included. The comment fix of
``flow/settings/synth.mk`` in commit 13c571a therefore changes the synthesis
hash, and ``make signoff`` builds both release 1.0 databases again on the 1.1
tree. For DR-21 that rebuild was checked instead: it gave the committed
hand-off views of both databases byte for byte and the committed ``[frozen]``
table of the kit-update ECO, and ``signoff run signoff/keyer.toml`` passed
on the rebuilt frozen database (*Clean rebuild*, "Rebuild after the
synthesis comment fix").
