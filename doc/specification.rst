Illampu-KEY specification
=========================

Illampu-KEY is a ratio chroma keyer with clean-plate foreground reconstruction.
It takes two 10-bit RGB 4:4:4 pixels per video clock from the input crossbar,
together with the matching pixels of the clean plate (the empty backing, which
the frame-buffer engine delivers a line ahead), and gives the mixer a 12-bit
alpha and a 12-bit foreground for every pixel at a fixed latency. Each
switcher chip carries sixteen copies. The block is hardened on ASAP7 as one
level named ``keyer`` and runs at 1.0 GHz.

Ports, registers and the outcome of every request that can meet another on one
resource are given in *Illampu-KEY interface*. This document defines the
function, the arithmetic, the memories, the clocks and resets, and the
floorplan.

Data flow
---------

A transfer carries ``LANES`` pixels (2 in the product, 1 allowed), with pixel 0
in the low bits. A pixel is ``{r, g, b}``, 10 bits each, red in the high bits.
The video and the plate arrive on two valid/ready streams with start-of-line
and start-of-frame markers on the first transfer of a line and of a frame. The
plate lines are written into a line buffer of four SRAM macros. Each video
transfer is paired with the plate transfer of the same position in the same
line, and both pixels of a transfer go through their own lane. A lane computes
the backing level ratio, the matte, the reconstructed foreground and the flare
correction. The output stream has no ready.

.. table:: Units

   ===================== ============================================================
   module                function
   ===================== ============================================================
   keyer                 top level, marker pipeline, output register
   keyer_input           input registers, pair and line counters, marker checks
   keyer_plate_buffer    plate precompute, line buffer, flow control of both streams
   keyer_lane            one pixel lane (``LANES`` copies)
   keyer_level           backing level ratio
   keyer_recip           normalize, seed and Newton-Raphson refine of a reciprocal
   keyer_matte           gain and clip to a 12-bit alpha
   keyer_recon           foreground reconstruction
   keyer_flare           3 by 3 flare matrix and offset
   keyer_flare_banks     region lookup, two coefficient banks, bank swap
   keyer_ahb             AHB-Lite slave and register file on fab_clk
   keyer_config_sync     four-phase crossings between fab_clk and vid_clk
   keyer_sram_plate      wrapper of fakeram7_2048x39
   keyer_sram_flare      wrapper of fakeram7_64x256
   keyer_clock_gate      wrapper of ICGx1_ASAP7_75t_L
   keyer_sync            two-stage level synchronizer
   keyer_reset_sync      three-stage reset synchronizer
   ===================== ============================================================

Pipeline and latency
--------------------

The pipeline never stalls. Stage *k* is the register loaded at the *k*-th
rising edge after the accepting edge (stage 0 is loaded at the accepting edge
itself). The output register is stage 21, so an output transfer is sampled
exactly ``L = 22`` rising edges after the edge at which its input transfer was
accepted. The limit is 27.

.. table:: Stages

   ======= ====================================================== ==========================
   stage   contents                                               unit
   ======= ====================================================== ==========================
   0       video pixels, markers, valid                           keyer_input
   1       pixels again, after the run across the plate macros;   keyer_lane,
           plate read address and enable                          plate buffer
   2       ``kc`` of each pixel (plate macros read at this edge)  keyer_level
   3       plate word of each lane                                keyer_plate_buffer
   4       plate ``kp``, normalized ``m``                         keyer_level, keyer_recip
   5       low ``W + 1`` bits of ``m Y0``                         keyer_recip
   6       plate reciprocal ``Y1``                                keyer_recip
   7       ``kc Y1``                                              keyer_level
   8       ``A - clip``, limited at 0                             keyer_matte
   9       two partial products of ``(A - clip) gain``            keyer_matte
   10      alpha                                                  keyer_matte
   11      ``Q = 4096 - alpha``, alpha normalized                 keyer_recon, keyer_recip
   12      ``Q P`` of each channel, alpha seed                    keyer_recon, keyer_recip
   13      ``D`` of each channel, low bits of ``ma Y0a``          keyer_recon, keyer_recip
   14      alpha reciprocal ``Y1a``                               keyer_recip
   15      partial products of ``D Y1a``; flare bank address      keyer_recon, flare banks
   16      ``D Y1a`` (flare bank read at this edge)               keyer_recon
   17      foreground ``F``; coefficient word (bank multiplexer)  keyer_recon, flare banks
   18      products of each coefficient with the two halves of F  keyer_flare
   19      two sums of each row, with rounding and offset         keyer_flare
   20      combined sum, shift and clamp                          keyer_flare
   21      output register                                        keyer_lane, keyer
   ======= ====================================================== ==========================

Because ``m Y0`` lies within ``2^W`` of ``2^(W+5)`` for every valid ``v``,
only its low ``W + 1`` bits are formed in stage 5 (and 13), and the refine
step restores the rest. The results are those of the Arithmetic section.

Compared with the plan's budget of 21 cycles, the plate read takes one more
cycle (both streams reach the macros at the same stage, and the pixels are
registered once more after crossing the plate macros), the matte takes three
instead of two, the multiply by ``1 / alpha`` takes one more, and the
reconstruction in parallel with ``1 / alpha`` takes four instead of six. No
stage holds a multiplier wider than 16 by 16 bits or an adder tree of more
than four operands.

Every stage register of a lane loads only when its stage is valid, through a
clock gate (``keyer_clock_gate``), so blanking stops the lane's clocks. Valid
bits and markers have a reset. Data registers have none.

Arithmetic
----------

All values are integers. ``>>`` is an arithmetic shift right (floor), and
``clamp(x, lo, hi)`` limits ``x`` to the range. ``C`` is the video pixel and
``P`` the plate pixel of the same position, both ``(r, g, b)`` with 10-bit
channels.

Reciprocal
~~~~~~~~~~

``keyer_recip`` approximates ``1 / v`` for an unsigned ``W``-bit ``v > 0``
(``W`` is 10 for the plate level and 12 for alpha).

1. Normalize. ``s`` is the number of leading zeros of ``v`` in ``W`` bits, and
   ``m = v << s``, so bit ``W - 1`` of ``m`` is set.
2. Seed. ``i = (m >> (W - 6)) & 31`` and ``Y0 = 32 + T[i]``, where
   ``T[i] = min(31, (8257 + 2 i) / (130 + 4 i) - 32)`` (integer division), the
   table of ``recip_seed`` in ``keyer_pkg``. ``Y0 / 64`` approximates the
   reciprocal of ``m / 2^(W-1)`` at the centre of its interval.
3. Refine (one Newton-Raphson step).
   ``E = 2^(W+6) - m Y0`` and ``Y1 = (Y0 E) >> (W - 2)``.

``Y1 / 2^13`` approximates ``2^(W-1) / m`` within 0.07% over every ``v``, and
``Y1 <= 8192``. The reciprocal of ``v`` is ``Y1 2^s / 2^(W+12)``.

Backing level
~~~~~~~~~~~~~

The key signal of a pixel is ``k = b - max(r, g)``, signed. ``kc`` is that of
``C`` and ``kp`` that of ``P``.

The plate's normalization shift and seed are computed on the write side and
stored with the plate pixel (see Memories). A plate with ``kp <= 0`` has no
backing level and is stored with the shift code 15 and seed 0. Otherwise the shift code is
``s`` and the seed field is ``T[i]`` of ``kp`` with ``W = 10``. On the read
side ``kp`` is formed again from the stored pixel, ``m = kp << s`` (10 bits),
and the refine step gives ``Y1``.

The ratio ``R`` (4096 is 1.0) is 0 when the shift code is 15 or ``kc <= 0``.
Otherwise ``R = min(4096, (kc Y1) >> (10 - s))``. The backing fraction removed
is ``A = 4096 - R``.

Matte
~~~~~

With the settings ``clip`` (12 bits) and ``gain`` (16 bits, 0x1000 is 1.0),
``alpha = clamp(((A - clip) gain) >> 12, 0, 4095)``. A zero or negative
``A - clip`` gives alpha 0.

Reconstruction
~~~~~~~~~~~~~~

The foreground ``F`` is on a 12-bit scale (a 10-bit value times 4). With the
setting ``alpha_min``, ``F = (0, 0, 0)`` when ``alpha = 0`` or
``alpha < alpha_min``. Otherwise, for each channel ``c``:

- ``Q = 4096 - alpha``
- ``D_c = 4096 C_c - Q P_c`` (signed, at most 23 bits)
- ``F_c = 0`` when ``D_c <= 0``
- else ``F_c = min(4095, (D_c Y1a) >> (22 - sa))``

where ``Y1a`` and ``sa`` are the refine result and normalization shift of
``keyer_recip`` for ``v = alpha`` and ``W = 12``. This is
``4 (C - (1 - a) P) / a`` with ``a = alpha / 4096``.

Flare
~~~~~

A region's coefficient word holds nine signed 16-bit coefficients ``m_ij``
(0x4000 is 1.0; row ``i`` is the output channel and column ``j`` the input
channel, in the order r, g, b) and three signed 16-bit offsets ``o_i`` in
output units. For each output channel

``out_i = clamp(((m_i0 F_r + m_i1 F_g + m_i2 F_b + 8192) >> 14) + o_i, 0, 4095)``

The output pixel is ``{alpha, out_r, out_g, out_b}``, 48 bits.

Streams and the plate line buffer
---------------------------------

Lines and frames
~~~~~~~~~~~~~~~~

A line has ``active_width`` transfers (a setting, 32 to ``4096 / LANES``). A
frame has at least four lines. The first transfer of a line carries
start-of-line, and the first transfer of a frame carries both start-of-frame
and start-of-line. Each stream counts its transfers in a line, and the last
transfer of a line is the one at index ``active_width - 1``.

Line buffer
~~~~~~~~~~~

The buffer holds two plate lines, buffer 0 and buffer 1. Each has an even and
an odd macro, so pixel ``x`` of a line is at address ``x / 2`` of the even
(``x`` even) or odd macro. With ``LANES = 2`` a transfer writes and reads one
address of both macros. With ``LANES = 1`` it uses the macro of its parity.

Each buffer is empty, filling or complete, and carries the start-of-frame flag
of its plate line. The plate fills one buffer at a time, alternating between
them. A buffer becomes complete when the plate's last transfer of its line is
accepted, and empty when the video's last transfer of that line is accepted.
Each buffer carries its plate line's start-of-frame flag. The video reads the
buffers in the same order. So a macro is never read and written in the same
cycle, both streams address the macros at stage 2.

Flow control
~~~~~~~~~~~~

``in_ready`` and ``plate_ready`` are flops. The block accepts a transfer at a
rising edge where valid and ready are both 1. Every accepted transfer is
registered in stage 0 and either processed or discarded, never held.

- The plate is ready while the buffer that it writes is not complete. It may
  take the first transfer of the next line in the cycle after the video's last
  transfer of the released line is accepted.
- The video is ready while the buffer that it reads is complete. It may take
  the first transfer of a line in the cycle after the plate's last transfer of
  that line is accepted. Its ready falls in the cycle after its last transfer
  of a line is accepted unless the next buffer is complete by then.

Each ready flop therefore takes into its next state the other stream's valid
and its own valid, each ANDed with flop terms (the flopped last-transfer
compare and the buffer state). When the plate runs exactly one line ahead, a
line handover costs no cycle and both streams run at one transfer per cycle.

Markers and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A marker error is a transfer whose markers disagree with its position:

- a plate transfer at index 0 without start-of-line, or at another index with
  start-of-line or start-of-frame
- a video transfer at index 0 without start-of-line, or whose start-of-frame
  differs from the flag of the buffer that it reads, or at another index with
  start-of-line or start-of-frame

An error sets the sticky status bit of its stream (``VIDEO_ERROR`` or
``PLATE_ERROR``), empties both buffers, and puts both streams into
resynchronization. The transfer in error and every later one of its stream
until the resynchronization ends are discarded. A discarded transfer gives no
output and no macro access. Transfers accepted before the error are
processed, and so is a transfer of the other stream accepted at the same
edge. The markers of every accepted transfer, including discarded ones, still
update that stream's line index.

Resynchronization pairs the two streams again at the next frame that both can
deliver whole. It uses the video's line index in its frame, counted in every
mode from the markers of every accepted video transfer (0 at a transfer with
start-of-frame, one more at each other transfer with start-of-line) and
saturating at 2. A video reset sets it to 2. The index that a plate transfer
sees includes the video transfer accepted at the same edge.

- The plate discards its transfers until one carries start-of-frame and
  start-of-line. If the video's line index is 2 at that edge, the video is at
  least two lines into its frame, so its next start-of-frame belongs to this
  plate frame. The transfer then starts a line in buffer 0 with its
  start-of-frame flag and the plate runs normally from then on. Otherwise the
  video has already begun this frame, and the plate discards the transfer and
  goes on looking.
- The video is accepted and discarded with ``in_ready`` at 1, with two holds.
  After the plate has discarded a start-of-frame because the video had begun
  that frame, ``in_ready`` is 0 until the plate has accepted
  ``active_width`` transfers counted from that start-of-frame, so the plate
  gets a line ahead of the video. While
  the plate's line in buffer 0 is not yet complete, ``in_ready`` is 0, so the
  video cannot reach its start-of-frame before its plate line. The holds are
  set from the stage-0 registers, so each takes effect from the second edge
  after the plate transfer that starts it.
- The video ends its resynchronization with its first transfer that carries
  start-of-frame and start-of-line after the plate has started buffer 0, if
  buffer 0 held its complete line before the accepting edge. That transfer is
  processed as the first of a frame.
- If that transfer meets buffer 0 not yet complete, the plate has fallen
  behind. Buffer 0 is emptied, the plate looks for its start-of-frame again,
  and the video is held as after a discarded plate start-of-frame. No error
  bit is set for this.

A frame has at least four lines, so that the plate, normally a line ahead,
meets its start-of-frame while the video is two or more lines into the frame
before. A flush costs the frame of the transfer in error and at most one more. The video is
held for at most about two lines, and never while the plate looks for its
start-of-frame except for one line after a discarded plate start-of-frame,
which a frame-buffer engine that stays a line ahead of the video can always
deliver. A video reset ends in the same resynchronization.

A short plate line is found at the next plate start-of-line. A plate source
that holds that start-of-line back until the video has begun the short line
stalls both streams until a reset, because the video waits for the line to
complete.

Resynchronization in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 can stop both streams for good. After a stray video start-of-frame
or a video frame with missing lines it holds ``in_ready`` at 0 until the plate
has accepted a line past a start-of-frame that it discarded, while a
frame-buffer engine that stays a line ahead of the video waits for the video
to begin another line. A short plate line whose next start-of-line that engine
holds back stops them the same way. Release 1.1 holds the plate during
resynchronization and lets the video move, so that no stream ever waits for a
transfer that the other stream can give only after the waiting stream has
moved, and it bounds the video's wait for a plate line.

The rules below replace, in release 1.1, the video's line index and the
plate's condition on it, the hold of ``in_ready`` after a discarded plate
start-of-frame, the plate falling behind, and the closing paragraph on a short
plate line, all in Markers and resynchronization. Everything else in that
section holds unchanged: the marker errors and their status bits, the flush of
both buffers, the discarded transfers (no output and no macro access), the
processing of transfers accepted before an error and of the other stream's
transfer at the same edge, and the flow control of normal operation.

Plate
^^^^^

In resynchronization ``plate_ready`` is 1 and the plate discards its transfers
until one carries start-of-frame and start-of-line. That transfer always ends
the plate's resynchronization, whatever the video is doing. It starts a line
in buffer 0 with its start-of-frame flag and captures the offered settings, as
every processed plate start-of-frame does. The plate then runs normally. It
completes buffer 0, fills buffer 1 with its next line, and ``plate_ready``
falls once both buffers are complete. The plate waits there until the video
reaches a start-of-frame that pairs with buffer 0, however long that takes.
The marker checks apply from the start-of-frame on, so a marker error in the
held frame flushes both streams again.

Video
^^^^^

In resynchronization the video is accepted and discarded with ``in_ready`` at
1, except for one hold. While the plate has started buffer 0 and that line is
not yet complete, ``in_ready`` is 0. The hold is set from the stage-0
registers, so it takes effect from the second edge after the plate transfer
that starts buffer 0. It ends like every wait for a plate line, so the video
may be accepted in the cycle after the plate's last transfer of the line. The
hold waits only for the rest of a line that the plate has already begun, which
a plate source a line ahead delivers without any further video transfer.

The video ends its resynchronization with its first transfer that carries
start-of-frame and start-of-line and finds buffer 0 complete before the
accepting edge. That transfer is processed as the first of a frame, against
the plate frame held in the buffers, and both streams run normally from then
on. Every other transfer of the video in resynchronization is discarded, and
none of them sets an error bit, empties a buffer or sends the plate back to
its search. In particular:

- A start-of-frame with start-of-line accepted while the plate is still
  looking for its start-of-frame is discarded. The plate keeps the
  start-of-frame that it finds later, and the video pairs at a later
  start-of-frame of its own.
- A start-of-frame with start-of-line that finds buffer 0 started but not
  complete is discarded. Because of the hold, this can only be a transfer
  accepted at the edge after the plate transfer that starts buffer 0. The
  plate keeps its line and the video pairs at its next start-of-frame.
- A start-of-frame without start-of-line is discarded, as in release 1.0.

The block does not number frames. After a disturbance a video frame can
therefore be keyed against the plate frame that its source delivered for the
frame before, but every video line is keyed against the plate line of the same
index in one plate frame.

Waiting for a plate line
^^^^^^^^^^^^^^^^^^^^^^^^

Normal flow control is unchanged and has no bound. ``plate_ready`` is 0 while
both buffers are complete, for as long as the video takes to release one,
which on a raster with long blanking is most of each line period.

The video's wait for a plate line is bounded. A refused edge is a rising edge
of vid_clk at which ``in_valid`` is 1 and ``in_ready`` is 0, outside a video
reset and the restore that follows it. Outside reset and restore, and apart
from the edge after a flush, ``in_ready`` is 0 only while the buffer that the
video reads next is not complete, at a line start in normal operation or in
the hold above. So a refused edge is an edge at which the video waits for its
plate line. The wait count is kept edge by edge. The first row of the table
that applies at edge ``k`` gives the count after that edge.

.. table:: Wait count

   ============================================================= ==============================
   at edge ``k``                                                 count after edge ``k``
   ============================================================= ==============================
   video domain in reset, or waiting for its restore             0
   ``in_ready`` is 1                                             0
   flush (a marker error or an expired wait)                     0
   ``in_valid`` is 1 (a refused edge)                            count after ``k - 1``, plus 1
   ``in_valid`` is 0                                             count after ``k - 1``
   ============================================================= ==============================

The wait expires at a refused edge at which the count after the edge before is
``B - 1`` or more, that is at the ``B``-th refused edge of a wait, whatever
else happens at that edge. A count can pass ``B - 1`` only where a narrower
width has lowered ``B`` during a wait, and that wait then ends at its next
refused edge. The bound is

``B = 4 W`` refused edges,

where ``W`` is the plate's active width, from the set captured at its last
processed start-of-frame, which is the width of the line that the video waits
for. The bound is registered from that set, so a width captured at a plate
start-of-frame accepted at edge ``e`` applies from edge ``e + 2``.

The bound is derived from the longest wait that a plate source a line ahead
(defined under Pairing again) can cause. Such a source begins a plate line at
the latest in the cycle after the video has begun the line before it, and
then offers a transfer in every cycle. In normal operation it gives the last
transfer of line ``y`` at the edge at which the video, with no gap at all,
could start line ``y``, so the video is refused at most once at a line start.
The longest wait is the hold. The plate's start-of-frame line is accepted at
edges ``e`` to ``e + W - 1``, the hold refuses the video from edge ``e + 2``,
and the video may be accepted again at edge ``e + W``, so at most ``W - 2``
edges are refused. With the cycle in which the source answers and the two
edges of the ready pipeline, no wait that such a source causes exceeds ``W``
refused edges. ``B = 4 W`` leaves a margin of ``3 W`` (at least 96 edges). A
plate line delivered at a third of the transfer rate, or begun up to two line
times late, does not meet the bound, while a short plate line or a stopped
plate source is found within four line times of offered video transfers.
Edges at which the video offers nothing are not counted, so the blanking of a
raster never adds to a wait. At 1080p, with 960 transfers a line and a line
period of 14,815 clocks, ``B`` is 3,840 and a plate a line ahead is never near
it.

An expired wait is a plate error. At the edge of expiry ``PLATE_ERROR`` is set,
both buffers are emptied and both streams enter resynchronization, as for a
plate marker error, with one difference. The expiry acts before the plate
transfer of its edge, so that transfer is the first one that the plate judges
in resynchronization. It starts buffer 0 if it carries start-of-frame and
start-of-line, and is discarded otherwise. No video transfer is accepted at
that edge, since ``in_ready`` is 0. The expiry is decided from the stage-0
registers of its edge, so the readys at the next edge are still those computed
before it. At that edge ``plate_ready`` is 1, and ``in_ready`` is 1 only if
the plate transfer of the edge of expiry is the last of the line that the
video waited for. A transfer accepted at that edge is judged in
resynchronization, and from the edge after it the readys follow
resynchronization. At the edge after a marker error the readys are likewise
those computed before the error, as in release 1.0.

``STATUS`` has no new bit. ``PLATE_ERROR`` records a plate marker error and an
expired wait alike, and crosses to the fabric domain as before.

Resets
^^^^^^

Resets behave as in release 1.0. Both readys are 0 from the edge at which a
video reset clears them (Video reset) until the restore that follows it has
ended, and a restore not yet seen by the video side waits while the fabric
domain is in reset. A fabric reset alone does not affect the
streams, the resynchronization or the wait count. A video reset empties both
buffers and puts both streams into resynchronization under the rules of this
section. The wait count is 0 through the reset and the restore. The end of the
restore is the first edge at which ``in_ready`` and ``plate_ready`` are 1
again. They rise together there, because both streams are in
resynchronization and the plate is looking for its start-of-frame. The bound
and the count of two frames below both start at that edge.

Pairing again
^^^^^^^^^^^^^

Two plate sources are considered, each of which offers a transfer in every
cycle from the cycle in which it may begin a line until that line is accepted.

- A plate source a line ahead within the frame follows the video's frame and
  line from the markers of the accepted video transfers. It may begin line
  ``y`` of plate frame ``f`` in the cycle after the video has begun line
  ``y - 1`` of frame ``f`` or any later line. The line before the first line
  of plate frame ``f`` is the last line of plate frame ``f - 1``.
- A plate source paced by the count of video lines begun may begin the
  ``n``-th line of its stream (counted from 0) in the cycle after the video has
  begun ``n`` lines, counted from every accepted video transfer with
  start-of-line, discarded ones included.

With either source, and with whole lines and frames in both streams after it,
an event is followed by pairing within two frames. The video processes its
first or second transfer with start-of-frame and start-of-line that is
accepted from the edge after a marker error or an expired wait, or from the
end of a restore, and every line from then on is keyed against its plate
line. An event is a marker error, an expired wait, or the end of a restore. A
short or long frame in either stream, and a stray marker, count from the
marker error that they cause. A stray start-of-frame that carries
start-of-line passes the marker checks of the plate, and the marker error that
it causes comes when the video meets that line. A stray start-of-frame with
start-of-line that ends a resynchronization pairs the streams at the wrong
line, and the marker error at the video's next true start-of-frame is then the
event. A plate source that stops is neither of the two sources while it is
stopped, and its count of two frames starts when it offers again.

The reason is as follows. Both sources let the plate begin one line for each
line that the video begins, and the plate is ready until it keeps a
start-of-frame, while the video is held only by the hold, which such a source
ends within ``W`` refused edges. At the event the plate is at most one line
ahead of the video, so the next plate start-of-frame that is not flushed may
begin at the latest during the last line of the video before its second
start-of-frame after the event. The plate can also be behind its pace by up to
a line, but only after the video has shortened a line. Such a line ends in a
marker error, and when that error is a start-of-frame of the video, the count
starts after it. When the plate keeps its start-of-frame at least two
edges before the video's next start-of-frame, the hold keeps that video
start-of-frame back until buffer 0 is complete, and the streams pair there.
Otherwise the plate holds its frame until the video's following start-of-frame.
In the worst cases, an error in the last line of a video frame after the plate
has taken its next start-of-frame, or a video frame whose last line is cut
short, the streams pair at the second start-of-frame. For example, with
frames of six lines and the source paced by the count of video lines begun, a
video frame 1 with two missing lines ends in a marker error at the
start-of-frame of video frame 2, the video's line 10. The plate's
start-of-frame of its frame 2, its line 12, may begin when the video begins
its line 11, and the plate keeps it. The video discards the rest of its frame
2, and video frame 3, from the video's line 16, is keyed against plate frame 2.

Unchanged in release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^

Ports, registers and their addresses, ``STATUS``, the throughput of two
pixels per clock, the latency of 22 clocks, the arithmetic, the settings and
bank swap, and the AHB and reset behaviour are those of release 1.0, except
the register port's copy of the active bank and the acknowledge of an update
captured before a fabric reset (Fabric reset), which add one crossing. ``in_ready`` and ``plate_ready`` are still flops with no
combinational gate on the outputs, and their next states take the other
stream's valid as before. A discarded transfer gives no output and no macro
access. The hold and the bound act only in resynchronization and in a wait for
a plate line, so a plate a line ahead still hands each line over without a
lost cycle.

In the RTL a plate start-of-frame is never refused, so neither the video's
line index nor the hold count of release 1.0 is needed, and a video
start-of-frame that finds buffer 0 incomplete is discarded without sending
the plate back. The wait count is a counter of 14 bits, cleared by a sampled
``in_ready`` of 1, by a flush and by the restore, and advanced by a sampled
``in_valid`` with ``in_ready`` at 0. Its compare value ``4 W - 1`` is the
registered last index ``W - 1`` with two ones appended. In the plate input
stage an expiry acts as an error before the transfer of its edge, in the video
input stage as an error after it, and it reaches the status crossing together
with the plate's marker errors.

Flare banks
-----------

Regions are an 8 by 8 grid. The seven column boundaries ``column_bound[i]``
are in pairs of pixels and the seven row boundaries ``row_bound[i]`` in lines.
For a transfer at pair index ``xp`` (the transfer index with ``LANES = 2``,
the pixel index divided by 2 with ``LANES = 1``) in line ``y`` of its frame,
the column is the number of ``i`` with ``xp >= column_bound[i]``, the row the
number of ``i`` with ``y >= row_bound[i]``, and the region ``8 row + column``.
Both pixels of a transfer share one region, so one read serves both lanes.

``keyer_flare_banks`` counts ``xp`` and ``y`` from the markers of stage 14 and
loads the region into the bank address register at stage 15. The active bank
is read at the next edge, and the coefficient word is registered through the
bank multiplexer at stage 17, where it feeds both lanes' flare stage. The
bank select travels with each read to the multiplexer.

One bank is active. The other is the shadow bank, which only the register port
writes and reads. A swap is part of a settings update (see Settings). It takes
effect when the first transfer of the frame that carries it passes stage 15,
and that transfer already reads the new bank.

Settings
--------

The settings are one set: ``active_width``, ``gain``, ``clip``,
``alpha_min``, the seven column boundaries, the seven row boundaries, and the
swap request (the ``settings_t`` of ``keyer_pkg``). Software writes the
registers and then requests an update. The register port copies the registers
into a held bus and offers it to the video domain. The offered set is captured
when the next plate start-of-frame is accepted, so the plate's active width
changes with that line. The set travels with that frame: the video takes it
when it processes its own start-of-frame of that frame, and each stage of the
pipeline loads the fields it uses when that start-of-frame passes it. Every
pixel of a frame therefore uses one set, and the plate and video sides use the
same active width for a frame. A plate start-of-frame with no update offered
keeps the set and clears its swap request, but only once the video has taken
the set captured before. A captured set that the video has not yet taken,
for example after a flush, stays in place until the video takes it, so a swap
is never lost.

An update without a swap is acknowledged when it is captured. An update with
a swap is acknowledged when the swap takes effect. The register port shows
the update (and the swap) pending until the acknowledge returns.

Reset defaults
~~~~~~~~~~~~~~

``active_width`` 1920, ``gain`` 0x1000, ``clip`` 0, ``alpha_min`` 16,
``column_bound[i] = 240 (i + 1)`` and ``row_bound[i] = 270 (i + 1)`` for
``i = 0`` to 6, bank 0 active.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ========= =========================== ========== ==========================
   clock     function                    func       shift
   ========= =========================== ========== ==========================
   vid_clk   streams, pipeline, macros   1.000 ns   10 ns
   fab_clk   AHB-Lite and register file  2.500 ns   10 ns
   ========= =========================== ========== ==========================

The two clocks are asynchronous. fab_clk runs at 400 MHz or slower. In shift
mode ``test_mode`` and ``scan_en`` are 1 and both clocks come from their pins.
In func mode both are 0.

Video reset
~~~~~~~~~~~

``vid_rst_n`` passes a three-stage synchronizer whose stages have no reset,
so both its assertion and its release are synchronous to vid_clk. Its output
is the early reset, and one more flop gives the core reset. The early reset
clears ``in_ready`` and ``plate_ready`` one cycle before the core reset clears
the logic behind them, so no port accepts a transfer while that logic is in
reset and no unsynchronized edge reaches any flop other than the first stage.
Counting the first rising edge of vid_clk at which ``vid_rst_n`` is low as the
first, both readys are 0 from the fifth (the sixth if that first sample is
metastable). A transfer accepted at the edge at which the readys are cleared
is discarded.
Every valid bit, handshake level and macro enable is cleared by the core
reset. In test mode the pin bypasses the synchronizer.

The minimum length of a video reset is 4 vid_clk cycles. A low level of 4
cycles is sampled at three successive edges or more, so even if the first
sample is metastable the core reset is asserted for at least two cycles, and
one cycle clears every valid bit, level and enable. The fabric side sees the
video domain not ready as a level that holds until the restore below, so its
view needs no minimum. vid_clk must run during the reset.

After a video reset the video domain waits with both readys at 0 until the
register port has restored the last applied settings and the active bank
(the restore). A settings update that was pending at the reset is applied
with the restore. Both streams then resynchronize as after a marker error. The
contents of the macros are kept. During a video reset ``out_valid`` is 0 and
the register file keeps working, and a coefficient access gets an ERROR
response.

Fabric reset
~~~~~~~~~~~~

``fab_rst_n`` is the AHB-Lite HRESETn, whose release the system synchronizes
to fab_clk. It is used directly as a synchronous reset of the fabric domain,
so a transfer in the first fab_clk cycle after its release is taken. It
resets the register file and the fabric side of every handshake, and drops
every request. The held bus has no reset, so it stays stable under a request
that the video side may still see, and the first restore after a fabric reset
sends the defaults. The video path keeps running on its
last applied settings and bank.

A plate start-of-frame may capture an update just before a fabric reset. The
video still applies that set at its next start-of-frame, swap included, but
no acknowledge answers it, because its request has fallen. An update requested
after the reset is captured once the video has taken that set, by the next
plate start-of-frame, and is acknowledged as usual. In release 1.0 the swap of
the earlier set acknowledges the later request, whose settings and swap are
then lost.

In release 1.1 the register port's copy of the active bank (ACTIVE_BANK, the
bank that a restore sends and the base of a pending swap) takes the video's
bank whenever the video domain is ready, also while a request waits, so it
follows such a swap. It holds only from the acknowledge of a restore or a swap,
which sets or toggles it, to the end of the channel's settle time, and after a
fabric reset for that time. The video's bank leaves the video domain through
two flops, so that a swap's acknowledge, a cycle after the bank changes, is up
before the bank leaves, and a video reset never passes the new bank without
its acknowledge. It reaches the fabric domain through a two-stage synchronizer
and one more flop, so that a video reset, which clears the video's bank, is
seen as not-ready no later than as a change of bank, and the copy holds while
the video is not ready. A fabric reset therefore no longer loses the bank. In
release 1.0 a fabric reset sets the copy to 0.

The minimum length of a fabric reset is 2 fab_clk cycles. The request levels
fall at the first edge of the reset. The video side sees a fall within three
vid_clk cycles and drops its acknowledge a cycle later, so every acknowledge
is low 4 ns after that edge, before the end of a 5 ns reset. A restore sent
before a fabric reset can still end within three vid_clk cycles of the reset's
first edge, with the set that it carried. The fabric side's acknowledge
synchronizers reset to 1, so after the release no request starts until a low
acknowledge has passed them.

Both resets
~~~~~~~~~~~

At power-up, ``fab_rst_n`` must be sampled low at a rising edge of fab_clk
before ``vid_rst_n`` is released. When both domains are reset, the video domain
waits for the restore until the fabric domain is out of reset. The restore then
brings the defaults.

Memories
--------

.. table:: Macros

   ============= ================= ============= ===============================
   instance      macro             words x bits  contents
   ============= ================= ============= ===============================
   line0_even    fakeram7_2048x39  2048 x 39     even pixels of buffer 0
   line0_odd     fakeram7_2048x39  2048 x 39     odd pixels of buffer 0
   line1_even    fakeram7_2048x39  2048 x 39     even pixels of buffer 1
   line1_odd     fakeram7_2048x39  2048 x 39     odd pixels of buffer 1
   bank0         fakeram7_64x256   64 x 256      coefficients, bank 0
   bank1         fakeram7_64x256   64 x 256      coefficients, bank 1
   ============= ================= ============= ===============================

A plate word is ``{shift[3:0], seed[4:0], r, g, b}`` (bits 38:35, 34:30 and
29:0). A coefficient word holds element ``k`` at bits ``16 k + 15`` to
``16 k``, in the order ``m_00 m_01 m_02 m_10 m_11 m_12 m_20 m_21 m_22 o_0 o_1
o_2``. Bits 255 to 192 are written as zero.

The kit ships no Liberty and no simulation model for fakeram7_64x256. The
project writes both, the Liberty by a script that gives it the figures of the
kit's fakeram7_2048x39 view (218 ps clock to output, 50 ps setup and hold).
Timing through every macro rests on typical-only views and is an estimate.

Floorplan
---------

The die is a rectangle, wider than tall. The core is sized from the
synthesized netlist at a starting utilization of 54%, counted as cells
(with the area that the scan flops add) and macros over the core area. The
plate macros are 166.6 um tall, so the core height lies between 175 and
190 um, and it is chosen with the width so that the aspect lands near 1.45
and always between 1.3 and 1.6. ``flow/floorplan.py`` derives both and prints
the derivation.

.. table:: Outline (trial netlist, LANES = 2)

   ========================= ===============================================
   quantity                  value
   ========================= ===============================================
   standard cells            6,684.6 um2, and 453.0 um2 more for scan flops
   macros                    4 x 3,353.9 + 2 x 1,556.1 = 16,660.1 um2
   core area                 (6,684.6 + 453.0 + 16,660.1) / 0.54 = 44,070 um2
   core                      251.91 x 174.96 um, aspect 1.440
   die                       256.23 x 179.28 um, 2.16 um margin, aspect 1.429
   ========================= ===============================================

The data flows from west to east. The video and plate pins sit on the west
edge, with a band of 25 um that holds the input registers and the plate
precompute. The four plate macros stand upright next to it in two
face-to-face pairs, the even pair and then the odd pair, each sharing a
channel of 20 um that holds its write data, address, read capture and line
select. The even macros are oriented so that their read pins lie in the
south half, and the odd macros so that theirs lie in the north half, each
toward its lane. The lanes run west to east between the plate macros and the
flare banks, lane 0 in the south half and lane 1 in the north half. The two
flare banks stand in the east part at mid-height with their pins facing
west, the lower one flipped so that both banks' read pins meet at the middle
line, where the bank multiplexer feeds both lanes. The output registers and
pins sit on the east edge, lane 0 in the south half. The AHB pins and
fab_clk sit on the north edge, with the fabric logic under them, and
vid_clk, the scan pins and ``test_mode`` on the south edge, vid_clk at the x
of the video sinks' centroid.

Each macro keeps a halo wide enough for the five or so hold buffers that
each of its inputs needs, and the channels between macros carry soft
placement blockages at their mouths. The macros are placed on rows whose y
puts their M4 pins on the M4 tracks.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, an M5 and M6 mesh over the core and the
macros (landing on the macros' M4 supply pins), and M7, M8 and M9 straps, with
the block's supply pins on M8 and M9. Signals route on M2 to M7. Sign-off feeds each
rail at the chip's bump positions over the block, which *Illampu-KEY
integration notes* state, and the static drop stays under 3% of the supply on
each rail, taking 5 mW for each fakeram7_2048x39 and 4 mW for each
fakeram7_64x256.

Clock trees
~~~~~~~~~~~

The vid_clk tree is built on M5 and above from a single root near its pin,
with the macro clock pins moved onto the register tree after the tree is
built. It reaches every sink (flip-flops, clock gates and macro clock pins)
within 350 ps of the pin at every corner, with 80 ps of skew. LVT is the base
Vt of flip-flops and clock buffers, and SLVT is used only by repair, for at
most 32% of the instances. The fab_clk tree is built alongside. The scan
chains are stitched by location, 14 on vid_clk and 2 on fab_clk, with the
three reset synchronizer stages left out.
