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
                                                                              and in the model's strict expected failures).
   DR-15  After a flush the plate resynchronizes on a later frame    high     While resynchronizing, the video is accepted and discarded,   ``test=markers``
          than the video, which waits for it and stalls live video            the plate locks on a start-of-frame only while the video is
          or hangs.                                                           two lines into its frame, and the video is held for at most
                                                                              about two lines. A frame one line longer in the video than
                                                                              in the plate can cost more than one extra frame (open).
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
