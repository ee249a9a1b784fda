DRC coverage
============

Sign-off's ``drc`` check runs the kit's KLayout deck on a sample of the die's
513 windows of at most 10 um (103 a run), and ``--seed`` draws another sample.
Each database was checked by its sign-off run and by six more draws (``make
-j 4 drc-coverage``, each draw with its own ``--out``). The windows of each
draw were read back from the window layouts that the check leaves in its
folder by ``checks/drc_windows.py``, which places each window by the median
centre of its window-sized layers, and which places the windows that no draw
covered against the macros of the database's DEF::

   frozen database (sign-off run of commit ed16211, seeds 1 to 6)
   keyer                                     103 windows,  103 not in the runs above, union  103 of 513
   drc_frozen_seed1                          103 windows,   54 not in the runs above, union  157 of 513
   drc_frozen_seed2                          103 windows,   34 not in the runs above, union  191 of 513
   drc_frozen_seed3                          103 windows,   24 not in the runs above, union  215 of 513
   drc_frozen_seed4                          103 windows,    9 not in the runs above, union  224 of 513
   drc_frozen_seed5                          103 windows,   11 not in the runs above, union  235 of 513
   drc_frozen_seed6                          103 windows,    4 not in the runs above, union  239 of 513
   unchecked windows: 274 of 513
   6 macros; windows wholly over a macro, partly, and without one:
     checked      4   70  165
     unchecked   80   99   95

   kit-update ECO database (database of commit e33fd2a, sign-off run and seeds 1 to 6)
   keyer_update                              103 windows,  103 not in the runs above, union  103 of 513
   drc_update_seed1                          103 windows,   53 not in the runs above, union  156 of 513
   drc_update_seed2                          103 windows,   35 not in the runs above, union  191 of 513
   drc_update_seed3                          103 windows,   24 not in the runs above, union  215 of 513
   drc_update_seed4                          103 windows,    9 not in the runs above, union  224 of 513
   drc_update_seed5                          103 windows,   11 not in the runs above, union  235 of 513
   drc_update_seed6                          103 windows,    4 not in the runs above, union  239 of 513
   unchecked windows: 274 of 513
   6 macros; windows wholly over a macro, partly, and without one:
     checked      4   70  165
     unchecked   80   99   95

A seed draws the same windows on both databases, which share the die. Each
new draw overlaps the earlier ones more, so the union grows slowly: the fifth
and sixth draws added 11 and 4 windows. The sample is not uniform over the
die. Of the 274 unchecked windows of each database, 80 lie wholly over an SRAM
macro (the SRAMs have no layout of their own here: black boxes), 99
partly, and 95 away from any macro; those 95 are standard-cell windows that no
draw has checked.

Every frozen draw passed, and every draw on the ECO database of commit
e33fd2a passed.

The V1.S.2 marker of the earlier ECO database
---------------------------------------------

The ECO database of commit 63c4573 passed its sign-off run and seeds 1, 3 and
4, but seed 2 found one marker::

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances,
   both with a 5 nm M2 end-cap : 23nm' at (114.15, 78.47) in keyer

The GDS there held two V1 cuts 4 nm apart across and 18 nm apart up: the cut
of a routed via at (114.156, 78.480) to (114.174, 78.498) on the net
``g_lane[0].u_lane.g_stage[10].u_clock_gate.gated_clk_part13``, and the cut
inside the cell ``_125513_``, the ICGx8DC that the ECO's first timing round
widened, at (114.134, 78.444) to (114.152, 78.462) on its CLK pin. The router
had reached the CLK pin from M1 with its own via beside the pin's cut. The
router's technology LEF does not carry the deck's V1 corner-to-corner rules,
so its own check passed; the frozen database has a smaller gate there and no
such via.

The fix is the ECO stage ``7_4_cuts`` (run record *Kit-update ECO*, *Cut
keep-outs*): a V1 keep-out of 30 nm round each in-cell cut of that pin while
the net is routed again. The net now reaches the pin on its M2 strap with a
V2 via and no V1 of its own. The database of commit e33fd2a passed the same
draw (seed 2) and the other five, and its sign-off run. Routed cuts beside
in-cell cuts of other cells in windows that no draw covered have not been
checked.
