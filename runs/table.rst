Runs
====

Each row is one run of the flow that decided something. Setup figures are
vid_clk at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, hold at
FF. Before the clock tree, clocks are ideal. The records beside this table
give the causes and fixes. A dash is a figure that the stage does not have.

.. table:: Runs

   ==================== ============== ============== ========= ======== ========= ======== ================== ==========================
   run                  commit         stage          WNS (ps)  TNS (ps) hold (ps) overflow DRC                area (um2, cells + macros)
   ==================== ============== ============== ========= ======== ========= ======== ================== ==========================
   trial synthesis      4e15205        synthesis      -         -        -         -        -                  7,194 + 16,660
   Booth comparison     before 1b97e80 placement      about -49 -430     -         -        -                  +5% cells
   first full placement 1b97e80        placement      -52.1     -377.5   -         -        -                  7,178 + 16,660 (synthesis)
   register copies      4e15205        placement      -9.4      -175.4   -         -        -                  8,338 + 16,660 (placed)
   stock clock tree     before 4e15205 clock tree     +10       0        -37       -        -                  -
   project clock tree   before 4e15205 clock tree     -35.6     -1,690   met       -        -                  -
   project clock tree   before 4e15205 global route   -60.2     -6,970   met       0        -                  -
   off-track macro pins before 4e15205 detailed route -         -        -         -        stopped (DRT-0255) -
   project clock tree   3dd7471        clock tree     +0.03     0        +9.4      -        -                  -
   project clock tree   3dd7471        global route   -15.9     -291     +20       0        -                  -
   route layers 0.5/0.4 2cb59e1        global route   -25.4     -237     +20       0        -                  -
   first full route     2cb59e1        detailed route -         -        -         -        0 after 8 passes   9,058 + 16,660 (final)
   final report         2cb59e1        final          +17.2     0        +8.7      -        -                  -
   ECO with extraction  2cb59e1        sign-off       +17.2     0        +8.7      -        FAIL: routing, drc -
   ECO, new nets open   before 02fe3cb sign-off       +17.2     0        +8.9      -        FAIL: 3 opens      -
   ECO, all nets routed 02fe3cb        sign-off       +17.2     0        +8.9      -        SIGNOFF PASS       9,058 + 16,660 (final)
   frozen, new lock     ed16211        sign-off       +17.2     0        +8.9      -        SIGNOFF PASS       9,058 + 16,660 (final)
   kit: frozen, raised  63c4573        extraction     +6.8      0        +10.0     -        -                  -
   kit: replacement     63c4573        detailed route -3.1      -3.1     +10.0     -        0 after 7 passes   -
   kit: timing round 1  63c4573        detailed route +7.2      0        +4.3      -        0 after 6 passes   -
   kit: timing round 2  63c4573        detailed route +10.2     0        +8.9      -        0 after 4 passes   -
   kit-update sign-off  63c4573        sign-off       +10.2     0        +15.2     -        SIGNOFF PASS       9,260 + 16,660 (final)
   kit: DRC draw seed 2 63c4573        sign-off drc   -         -        -         -        FAIL: V1.S.2 (1)   -
   kit: cut keep-outs   e33fd2a        detailed route +10.2     0        +8.8      -        0 after 3 passes   -
   kit-update sign-off  e33fd2a        sign-off       +10.2     0        +15.5     -        SIGNOFF PASS       9,260 + 16,660 (final)
   release, ECO         e33fd2a        sign-off       +10.2     0        +15.5     -        SIGNOFF PASS       9,260 + 16,660 (final)
   release, frozen      e33fd2a        sign-off       +17.2     0        +8.9      -        SIGNOFF PASS       9,058 + 16,660 (final)
   clean build, frozen  release 1.0.1  sign-off       +17.2     0        +8.9      -        SIGNOFF PASS       9,058 + 16,660 (final)
   clean build, ECO     release 1.0.1  sign-off       +10.2     0        +15.5     -        SIGNOFF PASS       9,260 + 16,660 (final)
   release, frozen      b3ddc43        sign-off       +17.2     0        +8.9      -        SIGNOFF PASS       9,058 + 16,660 (final)
   release, ECO         b3ddc43        sign-off       +10.2     0        +15.5     -        SIGNOFF PASS       9,260 + 16,660 (final)
   resync patch 1       f9ea4ab        patch route    -         -        -         -        9 markers, stopped -
   resync patch 2       f955c16+       patch route    -         -        -         -        7 markers, stopped -
   resync patch 3       b3ddc43        patch route    -         -        -         -        3 shorts, stopped  -
   resync patch 4       923f9fb        patch route    -         -        -         -        11 markers, stage  -
                                                                                            stopped itself
   resync patch 5       before d13a725 patch route    -         -        -         -        0 after 4 passes;  -
                                                                                            nets unrouted     
   resync patch 6       before d13a725 patch route    -         -        -         -        stopped: 93 nets   -
                                                                                            without guides
   resync patch 7       d13a725        patch route    -         -        -         -        0 after 4 passes   -
   resync round 1       d13a725        detailed route -80.8     -735.1   +15.4     -        0 after 4 passes   -
   resync round 2       d13a725        detailed route +10.2 est 0 est    +15.4 est -        0 after 4 passes   -
   resync sign-off 1    5e8a393        sign-off       -         -        -         -        FAIL: grid,        -
                                                                                            stopped after lvs
   resync sign-off      d97b372        sign-off       +2.1      0        +15.4     -        SIGNOFF PASS       9,258 + 16,660 (final)
   release, 1.1         d97b372        sign-off       +2.1      0        +15.4     -        SIGNOFF PASS       9,258 + 16,660 (final)
   1.1: DRC seeds 1, 2  d97b372        sign-off drc   -         -        -         -        pass (both)        -
   frozen rebuild       d3c590f        sign-off       +17.2     0        +8.9      -        SIGNOFF PASS       9,058 + 16,660 (final)
   update rebuild       ec74a31        sign-off       +10.2     0        +15.5     -        SIGNOFF PASS       9,260 + 16,660 (final)
   bank fix patch       ec74a31        patch route    -         -        -         -        0 after 4 passes   -
   bank fix round 1     ec74a31        detailed route -73.5     -580.5   +15.1     -        0 after 4 passes   -
   bank fix round 2     ec74a31        detailed route +10.2 est 0 est    +15.1 est -        0 after 4 passes   -
   bank fix cuts        6a57875        detailed route +9.6      0        +15.1     -        0 after 4 passes   -
   bank fix sign-off    6a57875        sign-off       +9.6      0        +14.8     -        SIGNOFF PASS       9,262 + 16,660 (final)
   release, 1.1         8575026        sign-off       +9.6      0        +14.8     -        SIGNOFF PASS       9,262 + 16,660 (final)
   swap fix patch 1     df6dc86        patch route    -         -        -         -        stopped: a scan    -
                                                                                            input lost its
                                                                                            driver
   swap fix patch       181ad12        patch route    -         -        -         -        0 after 5          -
                                                                                            iterations
   swap fix round 1     181ad12        detailed route -86.2     -515.8   +15.3     -        0 after 3          -
                                                                                            iterations
   swap fix round 2     181ad12        detailed route +10.6 est 0 est    +15.3 est -        0 after 3          -
                                                                                            iterations
   swap fix cuts        181ad12        detailed route +10.6     0        +15.3     -        no cut in a        -
                                                                                            keep-out
   swap fix sign-off    181ad12        sign-off       +10.6     0        +15.3     -        SIGNOFF PASS       9,263 + 16,660 (final)
   ==================== ============== ============== ========= ======== ========= ======== ================== ==========================

Records: *Trial synthesis and the choice of LANES*, *Placement at 1.0 GHz*,
*Clock tree and global route*, *Mutant baseline on the RTL as Yosys reads it*,
*First full pass: route, final layout and sign-off*, *Exception census*,
*Kit-update ECO*, *DRC coverage*, *Clean rebuild*, *Resynchronization ECO*
(the seven ``resync patch`` rows: the patch stage's detailed route, whose
markers are the figure; the ``resync round 1`` row gives the flow's timing of
that round's routed database from its extracted wires, read at the start of
round 2, and the ``resync round 2`` row the resizer's estimate after its
repairs, since its wires are extracted only by the final stage, whose
timing is the ``resync sign-off`` row's; runs 5 and 6 ran on edits of ``flow/resync/common.tcl``
that commit d13a725 completes; the second ran on commit f955c16 with the scan-enable
and padding fixes of commit b3ddc43 not yet committed, and the first three
were stopped by hand). The two rebuild rows are the release 1.0 databases built again after
the synthesis hash changed (*Clean rebuild*, ``runs/signoff_frozen_rebuild.txt``,
``runs/signoff_update_rebuild.txt``), and the ``bank fix patch`` row is the
patch stage of ``make resync`` with the active-bank fix, and the ``bank fix round``
rows its timing rounds, read as the ``resync round`` rows. The ``swap fix``
rows are ``make resync`` with the acknowledge and bank-copy fix of release
1.1.1, read the same way; its first patch run stopped before routing on a
hold buffer that drove both a replaced cone and a scan input, and the
second, with the patch script of commit 181ad12, met DRT-1231 on
``frame_set_q[128]_reg/D`` once and routed again with that pin's access
point, as the stage does by itself. The two ``b3ddc43`` release rows are ``signoff run
--release`` on the rebuilt 1.0 databases from a tree whose sign-off inputs
equal that commit's (``runs/signoff_release_1_1.txt``). ``runs/signoff.csv`` is written by ``signoff run --record``
(rows ``keyer``, ``keyer-update`` and ``keyer-resync``); ``runs/signoff_resync.txt``
is the console output of the recorded 1.1 run; ``runs/signoff_first_pass.txt``,
``runs/signoff_frozen_recheck.txt`` and ``runs/signoff_kit_update.txt`` are
the console output of those runs, and ``runs/signoff_release.txt`` that
of the two ``--release`` runs. The release rows are runs on the tree of commit
e33fd2a; the frozen database in it is the one of commit 02fe3cb. The kit rows time the ECO database at the
updated kit's raised capacitance with the flow's own timing, after each round's
wires are extracted.
