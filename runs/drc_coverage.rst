DRC coverage
============

Sign-off's ``drc`` check runs the kit's KLayout deck on a sample of the die's
513 windows of at most 10 um (103 a run), and ``--seed`` draws another sample.
Each database was checked by its sign-off run and by ten more draws (``make
-j 4 drc-coverage``, each draw with its own ``--out``). The windows of each
draw were read back from the window layouts that the check leaves in its
folder by ``checks/drc_windows.py``. It takes the median box of the layers
whose shapes in a window layout span about one window, matches that box with
the grid windows around its centre, and stops unless the markers that the deck
gave in that layout (those that stock cells give too) lie in the window chosen,
within 1.5 um of its edges; ``make test-drc-windows`` shows it stopping when
two windows' marker databases are swapped. An earlier version placed each
window by the centre alone; it put a narrow window beside a flare SRAM into
its neighbour, which its own count of distinct windows caught on seed 8.
The listings, with the unchecked windows placed against the macros of each
database's DEF::

   frozen database (sign-off run of commit ed16211, seeds 1 to 10)
   keyer                                     103 windows,  103 not in the runs above, union  103 of 513, 0 by a next best match
   drc_frozen_seed1                          103 windows,   54 not in the runs above, union  157 of 513, 0 by a next best match
   drc_frozen_seed2                          103 windows,   34 not in the runs above, union  191 of 513, 0 by a next best match
   drc_frozen_seed3                          103 windows,   24 not in the runs above, union  215 of 513, 0 by a next best match
   drc_frozen_seed4                          103 windows,    9 not in the runs above, union  224 of 513, 0 by a next best match
   drc_frozen_seed5                          103 windows,   11 not in the runs above, union  235 of 513, 0 by a next best match
   drc_frozen_seed6                          103 windows,    3 not in the runs above, union  238 of 513, 0 by a next best match
   drc_frozen_seed7                          103 windows,    9 not in the runs above, union  247 of 513, 0 by a next best match
   drc_frozen_seed8                          103 windows,    6 not in the runs above, union  253 of 513, 0 by a next best match
   drc_frozen_seed9                          103 windows,   11 not in the runs above, union  264 of 513, 0 by a next best match
   drc_frozen_seed10                         103 windows,    3 not in the runs above, union  267 of 513, 0 by a next best match
   unchecked windows: 246 of 513
   6 macros; windows wholly over a macro, partly, and without one:
     checked     10   81  176
     unchecked   74   88   84

   kit-update ECO database (database of commit e33fd2a, sign-off run and seeds 1 to 10)
   keyer_update                              103 windows,  103 not in the runs above, union  103 of 513, 0 by a next best match
   drc_update_seed1                          103 windows,   53 not in the runs above, union  156 of 513, 0 by a next best match
   drc_update_seed2                          103 windows,   35 not in the runs above, union  191 of 513, 0 by a next best match
   drc_update_seed3                          103 windows,   24 not in the runs above, union  215 of 513, 0 by a next best match
   drc_update_seed4                          103 windows,    9 not in the runs above, union  224 of 513, 0 by a next best match
   drc_update_seed5                          103 windows,   11 not in the runs above, union  235 of 513, 0 by a next best match
   drc_update_seed6                          103 windows,    3 not in the runs above, union  238 of 513, 0 by a next best match
   drc_update_seed7                          103 windows,    9 not in the runs above, union  247 of 513, 0 by a next best match
   drc_update_seed8                          103 windows,    6 not in the runs above, union  253 of 513, 0 by a next best match
   drc_update_seed9                          103 windows,   11 not in the runs above, union  264 of 513, 0 by a next best match
   drc_update_seed10                         103 windows,    3 not in the runs above, union  267 of 513, 0 by a next best match
   unchecked windows: 246 of 513
   6 macros; windows wholly over a macro, partly, and without one:
     checked     10   81  176
     unchecked   74   88   84

A seed draws nearly the same windows on both databases: the draws of seeds 1,
2, 4, 7, 8 and 10 differ by one or two windows between them. Each new draw overlaps
the earlier ones more, so the union grows slowly: the last six draws added 11,
3, 9, 6, 11 and 3 windows. The sample is not uniform over the die. Of the 246
unchecked windows of each database, 74 lie wholly over an SRAM macro (the
SRAMs' layouts are black boxes), 88 partly, and 84 away from any macro; those
84 are standard-cell windows that no draw has checked.

Every frozen draw passed, and every draw on the ECO database of commit
e33fd2a passed.

The release 1.1 database with the active-bank fix (built on commit 6a57875)
had the same ten draws (``make -j 4 drc-coverage-resync``, three threads a
draw, about 19 minutes each), all of which passed::

   release 1.1 database (database of commit 6a57875, sign-off run and seeds 1 to 10)
   keyer_resync                              103 windows,  103 not in the runs above, union  103 of 513, 0 by a next best match
   drc_resync_seed1                          103 windows,   53 not in the runs above, union  156 of 513, 0 by a next best match
   drc_resync_seed2                          103 windows,   35 not in the runs above, union  191 of 513, 0 by a next best match
   drc_resync_seed3                          103 windows,   24 not in the runs above, union  215 of 513, 0 by a next best match
   drc_resync_seed4                          103 windows,    9 not in the runs above, union  224 of 513, 0 by a next best match
   drc_resync_seed5                          103 windows,   11 not in the runs above, union  235 of 513, 0 by a next best match
   drc_resync_seed6                          103 windows,    3 not in the runs above, union  238 of 513, 0 by a next best match
   drc_resync_seed7                          103 windows,    9 not in the runs above, union  247 of 513, 0 by a next best match
   drc_resync_seed8                          103 windows,    6 not in the runs above, union  253 of 513, 0 by a next best match
   drc_resync_seed9                          103 windows,   10 not in the runs above, union  263 of 513, 0 by a next best match
   drc_resync_seed10                         103 windows,    3 not in the runs above, union  266 of 513, 0 by a next best match
   unchecked windows: 247 of 513
   6 macros; windows wholly over a macro, partly, and without one:
     checked     10   80  176
     unchecked   74   89   84

So 266 of its 513 windows have been checked, one fewer than on the 1.0
databases (seed 9 added 10 windows there, against 11 on the 1.0 databases); 84
standard-cell windows away from the macros are unchecked, as on those. Of the
1.1 database that commit d97b372 built, before the fix, only the sign-off
sample and seeds 1 and 2 ran (all passed).

The release 1.1.1 database (built on commit 181ad12) had the same ten draws,
three threads a draw, three or four side by side (about 20 to 30 minutes
each), and all of them passed. The draws were started by ``make -j 3
drc-coverage-resync``; after seeds 1 to 6 the make was stopped, seeds 7 to
10 were run by hand with the same commands, and the listing below is the
make target's last command, run by hand on those folders::

   release 1.1.1 database (database of commit 181ad12, sign-off run and seeds 1 to 10)
   keyer_resync                              103 windows,  103 not in the runs above, union  103 of 513, 0 by a next best match
   drc_resync_seed1                          103 windows,   54 not in the runs above, union  157 of 513, 0 by a next best match
   drc_resync_seed2                          103 windows,   35 not in the runs above, union  192 of 513, 0 by a next best match
   drc_resync_seed3                          103 windows,   23 not in the runs above, union  215 of 513, 0 by a next best match
   drc_resync_seed4                          103 windows,    9 not in the runs above, union  224 of 513, 0 by a next best match
   drc_resync_seed5                          103 windows,   11 not in the runs above, union  235 of 513, 0 by a next best match
   drc_resync_seed6                          103 windows,    3 not in the runs above, union  238 of 513, 0 by a next best match
   drc_resync_seed7                          103 windows,    9 not in the runs above, union  247 of 513, 0 by a next best match
   drc_resync_seed8                          103 windows,    6 not in the runs above, union  253 of 513, 0 by a next best match
   drc_resync_seed9                          103 windows,   10 not in the runs above, union  263 of 513, 0 by a next best match
   drc_resync_seed10                         103 windows,    3 not in the runs above, union  266 of 513, 0 by a next best match
   unchecked windows: 247 of 513
   6 macros; windows wholly over a macro, partly, and without one:
     checked     10   80  176
     unchecked   74   89   84

The union is 266 windows, as many as on the release 1.1 database; seeds 1
to 3 added 54, 35 and 23 windows here against 53, 35 and 24 there. Whether
the two unions are the same windows was not compared.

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
draw (seed 2) and the other nine, and its sign-off run. Routed cuts beside
in-cell cuts of other cells in windows that no draw covered have not been
checked.
