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
   ==================== ============== ============== ========= ======== ========= ======== ================== ==========================

Records: *Trial synthesis and the choice of LANES*, *Placement at 1.0 GHz*,
*Clock tree and global route*, *Mutant baseline on the RTL as Yosys reads it*.
