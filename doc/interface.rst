Illampu-KEY interface
=====================

This document gives what is seen at the ports and registers of ``keyer``. The
function behind them is defined in *Illampu-KEY specification*.

Ports
-----

``LANES`` is the top parameter (2 in the product). All signals are active high
unless their name ends in ``_n``.

.. table:: Ports

   ================= ===== =============== ========== ==========================================
   port              dir   width           clock      function
   ================= ===== =============== ========== ==========================================
   vid_clk           in    1                          video clock, 1.0 GHz
   vid_rst_n         in    1               async      video domain reset
   in_valid          in    1               vid_clk    video transfer offered
   in_ready          out   1               vid_clk    video transfer accepted when both are 1
   in_sof            in    1               vid_clk    first transfer of a frame
   in_sol            in    1               vid_clk    first transfer of a line
   in_data           in    30 LANES        vid_clk    video pixels, pixel 0 low, ``{r, g, b}``
   plate_valid       in    1               vid_clk    plate transfer offered
   plate_ready       out   1               vid_clk    plate transfer accepted when both are 1
   plate_sof         in    1               vid_clk    first transfer of a plate frame
   plate_sol         in    1               vid_clk    first transfer of a plate line
   plate_data        in    30 LANES        vid_clk    plate pixels, as ``in_data``
   out_valid         out   1               vid_clk    output transfer
   out_sof           out   1               vid_clk    first output transfer of a frame
   out_sol           out   1               vid_clk    first output transfer of a line
   out_data          out   48 LANES        vid_clk    ``{alpha, r, g, b}`` per pixel, 12 bits each
   fab_clk           in    1                          AHB clock, 400 MHz
   fab_rst_n         in    1               fab_clk    HRESETn, synchronous
   ahb_hsel          in    1               fab_clk    HSEL
   ahb_haddr         in    12              fab_clk    HADDR[11:0]
   ahb_htrans        in    2               fab_clk    HTRANS
   ahb_hwrite        in    1               fab_clk    HWRITE
   ahb_hsize         in    3               fab_clk    HSIZE
   ahb_hwdata        in    32              fab_clk    HWDATA
   ahb_hready        in    1               fab_clk    HREADY of the bus
   ahb_hrdata        out   32              fab_clk    HRDATA
   ahb_hreadyout     out   1               fab_clk    HREADYOUT
   ahb_hresp         out   1               fab_clk    HRESP (1 is ERROR)
   scan_en           in    1               static     scan shift enable
   test_mode         in    1               static     test mode, bypasses the reset synchronizer
   scan_in           in    16              scan       chain inputs (0 to 13 vid_clk, 14 and 15 fab_clk)
   scan_out          out   16              scan       chain outputs
   ================= ===== =============== ========== ==========================================

Every data input is registered before any logic and every output comes from a
flop. The exceptions are the ready next-state terms and the AHB address phase,
both described below.

Streams
-------

A transfer takes place at a rising edge of vid_clk at which valid and ready
are both 1. The data and markers are sampled with it. Valid may be asserted
and withdrawn at any time, and the block never requires valid to wait for
ready.

An accepted video transfer that is processed appears on the output exactly 22
rising edges later (``out_valid`` sampled 1 at that edge), with its markers on
``out_sof`` and ``out_sol``. The output is never held back. Discarded
transfers (see *Illampu-KEY specification*, Markers and resynchronization)
give no output, and there is no other gap.

``in_ready`` is 1 only while the plate line for the video's current line is
complete in the buffer. ``plate_ready`` is 0 only while both buffers are
complete. Both are 0 while the video domain is in reset or waits for its
restore. Each ready is a flop whose next state depends on ``in_valid`` and
``plate_valid``.

Register map
------------

The slave decodes a 4 KB window. Only aligned word transfers are accepted.
Registers lie below 0x800 and the shadow bank's coefficients from 0x800.
Unused bits read 0 and ignore writes.

.. table:: Registers

   ============ ================= ====== ============ ================================================
   offset       name              access reset        fields
   ============ ================= ====== ============ ================================================
   0x000        ID                R      0x4B4559nn   nn is ``LANES``
   0x004        CONTROL           R/W    0            bit 0 UPDATE, bit 1 SWAP
   0x008        STATUS            R/W1C  0            bit 0 VIDEO_ERROR, bit 1 PLATE_ERROR (W1C),
                                                      bit 2 ACTIVE_BANK, bit 3 VIDEO_NOT_READY (R)
   0x010        ACTIVE_WIDTH      R/W    1920         bits 12:0, transfers per line
   0x014        MATTE_GAIN        R/W    0x1000       bits 15:0, 0x1000 is 1.0
   0x018        MATTE_CLIP        R/W    0            bits 11:0
   0x01C        ALPHA_MIN         R/W    16           bits 11:0
   0x020 + 4 i  COLUMN_BOUND[i]   R/W    240 (i + 1)  bits 10:0, pairs of pixels, i = 0 to 6
   0x040 + 4 i  ROW_BOUND[i]      R/W    270 (i + 1)  bits 11:0, lines, i = 0 to 6
   0x800 + 32 r COEFF[r][w]       R/W                 region r = 0 to 63, word w at + 4 w
   ============ ================= ====== ============ ================================================

Every other offset below 0x800 (0x00C, 0x03C, and 0x05C to 0x7FC) is
unmapped.

A write to ACTIVE_WIDTH takes bits 12:0 and stores them limited to the range
32 to ``4096 / LANES``.

Writing CONTROL with bit 0 or bit 1 set requests a settings update, which
carries a bank swap if bit 1 is set. The write is ignored while an update is
pending. A read of CONTROL gives bit 0 set while an update is pending and bit
1 set while a swap is pending.

STATUS bits 0 and 1 are sticky and cleared by writing 1. ACTIVE_BANK is the
bank that the video domain reads once every acknowledged update has taken
effect. VIDEO_NOT_READY is 1 while the video domain is in reset or waits for
its restore, as seen through a synchronizer. STATUS bits, VIDEO_NOT_READY and
acknowledges reach the other domain within 6 fab_clk and 2 vid_clk cycles. For
two fab_clk cycles after a fabric reset the register port sees the video
domain as ready. The restore ends within 12 fab_clk and 24 vid_clk cycles of
the later release of the two resets.

A CONTROL write also fixes the order of the next coefficient access. After a
write with SWAP the next access gets ERROR. After a write with UPDATE alone,
a commit or a read of words 0 to 5 waits until the update has been sent, so a
stream of accesses never holds an update back. Writes to words 0 to 4 and
accesses to words 6 and 7 do not wait for it. A CONTROL write in the cycle in
which the previous update is acknowledged is accepted.

A swap always moves the video to the bank that it does not read, which the
register port writes. ACTIVE_BANK and the restore follow the bank that the
video reads, also after a fabric reset and while an update waits. After a
fabric reset alone the registers and CONTROL read their defaults, while the
video keeps its settings and bank until software requests an update. An update
that a plate start-of-frame captured before the fabric reset still takes
effect at the video's next start-of-frame, and ACTIVE_BANK follows it if the
video's next frame lasts four fab_clk cycles or more. No acknowledge answers
it, so an update requested after the reset stays pending until a plate start-
of-frame captures it after that. A STATUS read whose address phase lies in one
of the first four fab_clk cycles after the release may give ACTIVE_BANK 0, and
from the fifth cycle on it gives the bank that the video reads. A later video
reset restores the defaults and that bank. After a fabric reset alone, while
the video domain is in reset or waits for its restore, and until the restore
has ended, ACTIVE_BANK keeps the bank that the video read before its reset. In
a reset of both domains ACTIVE_BANK reads 0 until the restore has ended.

A video reset begins at the first vid_clk edge at which ``vid_rst_n`` is low,
and a fabric reset is released at the first fab_clk edge at which
``fab_rst_n`` is high. A video reset that begins one fab_clk cycle or more
before that release, and whose restore has not ended by then, forms a reset
of both domains with the fabric reset, and its restore brings bank 0. One
that begins less than one cycle before the release or at most two cycles
after it may restore either bank. A video reset that begins less than 16
vid_clk cycles after the edge that accepted the start-of-frame of an update
captured before a fabric reset cuts that update's swap, and its restore
brings the bank from before it. One that begins 13 vid_clk cycles plus two
fab_clk cycles or more after that edge restores the bank that the swap moved
to, and one in between may restore either bank.

In release 1.0 a fabric reset sets the register port's copy of the bank to 0
and each acknowledged swap toggles it, so after a fabric reset while the video
reads bank 1, ACTIVE_BANK names the other bank and a later restore puts the
video on that bank. In release 1.0 the swap of an update captured before a
fabric reset also acknowledges an update requested after the reset, whose
settings and swap are then lost.

A coefficient row of region ``r`` has eight words. Word ``w`` (0 to 5) holds
element ``2 w`` in bits 15:0 and element ``2 w + 1`` in bits 31:16, in the
element order of the specification's Memories section. Words 6 and 7 read 0
and ignore writes. A write to words 0 to 4 goes into a staging row. The
staging row has no reset. A write to word 5 completes the staging row and
commits it to region ``r`` of the shadow bank. A write to words 0 to 4 waits only while a commit is in flight,
and a write to word 5 waits until the channel is idle. The commit is posted:
it is answered OKAY at once, and a video reset that follows can still lose it.
A read returns the word stored in the shadow bank. Words 6 and 7 answer a read
with 0 after one wait state and a write with OKAY and no wait state, and get
ERROR under the same conditions as the other words. Each channel stays busy
for 4 fab_clk cycles after its request ends and after a fabric reset, so that
an acknowledge that a reset cut short is never taken for the next request.

AHB-Lite behaviour
------------------

The address phase (``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``,
``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``) is decoded before the response
flops, so ``ahb_hreadyout`` and ``ahb_hresp`` answer in the data phase.

.. table:: Responses

   =========================================== ==================================================
   transfer                                    response
   =========================================== ==================================================
   IDLE or BUSY, or ``ahb_hsel`` at 0          OKAY, no wait state
   size other than word, or unaligned address  ERROR at once
   unmapped register offset                    ERROR at once
   register write                              OKAY, no wait state
   register read                               OKAY after one wait state
   coefficient access, swap pending            ERROR
   coefficient access, video not ready         ERROR
   coefficient write, channel idle             OKAY, no wait state
   coefficient write, channel busy             wait states until idle, at most 16, then OKAY
   coefficient read                            wait states until the word returns, at most 24
   waiting coefficient access, video not ready ERROR
   =========================================== ==================================================

An ERROR takes two cycles: ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both
1. A transfer with an ERROR response changes no register. ``ahb_hrdata`` comes
from a flop and is 0 except in the last cycle of a read.

Requests that meet
------------------

.. table:: Outcomes

   ========================================================= ===========================================================
   requests                                                  outcome
   ========================================================= ===========================================================
   coefficient access while a swap is pending                ERROR at once
   settings update while a coefficient access is in flight   the update starts once the access is acknowledged
   coefficient write while a coefficient write is in flight  wait states until the first is acknowledged
   coefficient read while a coefficient write is in flight   wait states until the write is acknowledged
   register write while an update is pending                 takes effect with the next update
   CONTROL request while an update is pending                ignored
   settings update and a plate start-of-frame                once the video has taken the set captured before, the
                                                             update is captured by the first plate start-of-frame
                                                             accepted 3 fab_clk and 3 vid_clk cycles or more after the
                                                             CONTROL write, or by an earlier one; after a commit in
                                                             flight, the end of a restore or the release of a fabric
                                                             reset the count starts 8 fab_clk cycles later; a frame
                                                             never mixes two sets
   swap and the first transfer of the frame                  that transfer reads the new bank
   STATUS write-one-to-clear and a new error                 the bit stays set
   video reset and the streams                               counting the first rising edge of vid_clk at which
                                                             ``vid_rst_n`` is low as the first, both readys are 0
                                                             from the fifth (the sixth if that first sample is
                                                             metastable); transfers whose output is due after that
                                                             edge give none, and outputs due up to it may still
                                                             appear, in order
   video reset and a pending settings update                 applied with the restore after the reset
   video reset and a coefficient access                      a waiting access ends in ERROR; a write may or may not
                                                             have reached the macro
   fabric reset and any handshake                            every request is dropped and the video side returns to
                                                             idle by itself; the video keeps its applied settings,
                                                             and applies a set captured before the reset
   fabric reset and the streams                              no effect
   marker error in either stream                             both buffers emptied and both streams resynchronized
   ========================================================= ===========================================================

Release 1.1
-----------

Release 1.1 changes the resynchronization rules (*Illampu-KEY
specification*, Markers and resynchronization, subsection Resynchronization in
release 1.1), the register port's copy of the active bank after a fabric reset
and while an update waits, and the acknowledge of an update that a plate
start-of-frame captured before a fabric reset (Register map). The ports, their
widths and clocks, the registers and their fields, the STATUS bits, the
throughput and the latency of 22 edges are those of release 1.0, and so are the
clock-domain crossings but for one more synchronizer, which brings the video's
active bank to the register port. What changes at the streams:

- In resynchronization ``in_ready`` is 1 and the video's transfers are
  accepted and discarded up to the start-of-frame that pairs with the plate.
  The one exception is a hold: while the plate has begun buffer 0 and that
  line is not complete, ``in_ready`` is 0. Release 1.0 held ``in_ready`` at 0
  until the plate had accepted a line past a start-of-frame that it discarded.
- The plate keeps the first start-of-frame line that it finds. ``plate_ready``
  is 1 until the plate has completed both buffers from that line on, and 0
  from then until the video pairs with it.
- Outside resynchronization, ``in_ready`` is 1 only while the plate line for
  the video's current line is complete in the buffer, and ``plate_ready`` is 0
  only while both buffers are complete, as in release 1.0. Neither wait has a
  bound except the one below.
- The video's wait for its plate line is bounded at ``4 W`` refused edges, an
  edge at which ``in_valid`` is 1 and ``in_ready`` is 0, where ``W`` is the
  plate's active width. Edges at which the video offers nothing do not count.
  An expired wait sets ``PLATE_ERROR`` and resynchronizes both streams.

.. table:: Outcomes added in release 1.1

   ========================================================= ===========================================================
   requests                                                  outcome
   ========================================================= ===========================================================
   the video refused at ``4 W`` edges in one wait            ``PLATE_ERROR`` set, both buffers emptied and both streams
                                                             resynchronized; the plate transfer of that edge is the
                                                             first one judged in resynchronization
   video start-of-frame while the plate still looks for its  discarded; the video pairs at a later start-of-frame of
   start-of-frame                                            its own
   plate start-of-frame with start-of-line in                always ends the plate's resynchronization
   resynchronization
   a plate source that stops                                 the video waits; after ``4 W`` refused edges, as above
   ========================================================= ===========================================================
