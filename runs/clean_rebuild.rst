Clean rebuild
=============

To show that the committed files alone give the signed-off databases, commit
e33fd2a was cloned into a new folder with an empty build folder, and ``make
eco update`` was run there with the flow's fixed 8 threads (pinned to 8 of the
machine's 15 cores, beside other runs). Its results were compared with those
of the working build from which the sign-off runs were made. The two builds
differ in the checkout's path, which Yosys writes into its ``src`` attributes
and OpenROAD into its databases, so the ``.odb`` files were not compared
byte for byte; the DEF, netlist, SDC, SPEF and GDS were.

The first attempt's detailed route was stopped by the kernel's out-of-memory
killer (signal 9 at 24.9 GB, while two sign-off runs and three DRC draws ran
beside it); the rebuild was started again from the route stage, whose stamp
the first attempt had not written, with the rebuild's out-of-memory score
raised so that no other run would be stopped in its place.

.. table:: Clean rebuild of commit e33fd2a against the working build

   ================================ ================================================
   result                           comparison
   ================================ ================================================
   synthesized netlist              identical but for the checkout path in ``src``
   placed and clock-tree databases  ``3_place.odb`` and ``4_cts.odb`` byte-identical
   global route                     same wire length (480,191 um) and vias (642,474)
   routed flow's ``6_final.def``    byte-identical
   frozen database (timing ECO)     ``6_final.def``, ``6_final.v``, ``6_final.sdc``
                                    byte-identical; ``6_final.spef`` identical but
                                    for its date line; ``6_final.gds`` identical
                                    in KLayout's layout comparison (248 cells)
   kit-update replacement round     ``7_1_replace.def``, ``.v`` and counts
                                    byte-identical
   kit-update first timing round    the first attempt stopped with DRT-1231 on
                                    the same pin as the recorded run's first
                                    attempt, and ``flow/update.mk`` ran the round
                                    again with that pin by itself;
                                    ``7_2_repair.def``, ``.v`` and counts
                                    byte-identical
   kit-update second timing round   ``7_3_repair.def``, ``.v`` and counts
                                    byte-identical
   kit-update cut keep-outs         ``7_4_cuts.def``, ``.v`` and counts
                                    byte-identical; the same one net routed again
   ================================ ================================================

The stamps of every stage carry the same content hashes in both builds. The
ECO's last stage (extraction, the DEF read onto the updated kit's LEF, the final
report and the GDS), which reads only the ``7_4_cuts`` database compared above,
was still running in the clean folder when this record was written, so the
ECO's final ``6_final`` files of the clean build were not compared. Not run in
the clean folder: ``make signoff``'s sign-off runs and own checks, and ``make
handoff``. The rebuild took about two hours for the frozen database (besides
the 40 minutes lost to the stopped route) and two and a half for the ECO up to
its last stage.

Clean checkout and ``make signoff`` (release 1.0.1)
---------------------------------------------------

A clean checkout of commit 76654d8 with an empty build folder ran ``make
signoff`` as the README gave it, at the flow's 8 threads: 5 h 56 min, a peak
of 30.4 GB, exit 2. Both databases came out with the recorded figures, and
every own check passed on both, but ``rebuilt`` ended ERROR in both
configurations::

   there is no file build/handoff/frozen/keyer.lef

The Makefile's ``signoff`` target depended on ``eco update`` and not on the
hand-off views that the ``[[rebuilt]]`` entries compare, so both runs ended
``SIGNOFF FAIL`` from a clean checkout.

Fix. ``make signoff`` now depends on ``eco update handoff`` and runs two
halves, ``signoff-frozen`` (``eco handoff-frozen``) and ``signoff-update``
(``update handoff-update``). Each half builds what its configuration reads (the
database, the generated ``[frozen]`` table, which the ECO's last stage writes,
and the hand-off views), then runs the command, the own checks and their fault
cases on that database. The halves can be run alone.

The clock-tree fault case was also wrong. It took ``4_cts.odb`` under the
placement estimate as its clean input, and that input already failed the
check (394.5 ps at ``coefficients[38]_reg/CLK``, 125.2 ps of skew), so the bad
input counted as caught only because its failing pin differed. The case now
takes the final routed database with its own SPEF as the clean input, which
must pass. The fault puts six BUFx2 in front of ``u_bank0``'s clock pin,
removes the wires of the leaf net that fed it, and estimates that net and the
six new ones from the placement (``estimate_parasitics -placement
-spef_file``). ``tests/faults/spef_merge.py`` replaces those seven nets in the
database's SPEF, converting units, and every other net keeps its extracted
parasitics. ``tests/faults/checks.sh`` now counts a fault as caught only when
its clean input passes.

Run on this machine. The build folder was empty at the start, so every stage
was rebuilt from the files of the commit that first carries this section,
whose flow and RTL are those of 76654d8. The frozen database took 1 h 57 min. ``make signoff-frozen`` then ran on a build
folder without ``build/handoff``, beside the ECO's rebuild:

.. table:: ``make signoff-frozen`` from a build folder without hand-off views

   ===================================== ===============================================
   step                                  result
   ===================================== ===============================================
   ``handoff-frozen``                    LEF, SS/TT/FF Liberty, SPEF and GDS built
   ``signoff run signoff/keyer.toml``    ``SIGNOFF PASS keyer: 31 passed``, ``rebuilt``
                                         4 of 4; setup +17.2 ps, hold +8.9 ps, 71.68 mW,
                                         IR 2.19%, 80,197 placed cells, 363,276 um
   own checks                            scan shift, four-state, clock tree SS and FF,
                                         SLVT share, utilization, exception census:
                                         all PASS
   clock-tree fault, clean input         PASS, ``u_bank0`` clock pin at 270.8 ps,
                                         212.6 to 288.3 ps, skew 75.7 ps
   clock-tree fault, bad input           ``clock_tree FAIL: insertion 413.5 ps over
                                         350 ps at u_flare_banks.u_bank0.u_macro/clk,
                                         skew 200.9 ps over 80 ps``
   other fault cases                     scan shift, four-state, SLVT share,
                                         utilization, exception census: clean inputs
                                         pass, each bad input caught
   ===================================== ===============================================

The frozen figures are those of the release 1.0 record, and the clean run of
the clock check on the SPEF gives the same figures as the own check, which
extracts from the routing.

The kit-update ECO was then rebuilt in the same folder. Its replacement round
was stopped once by the kernel's out-of-memory killer (28.0 GB of detailed
route beside the frozen sign-off run) and started again from that stage; the
first timing round met DRT-1231 on
``g_lane[1].u_lane.u_recon.g_channel[0].difference13_q[21]_reg/SI`` and ran
again with that pin by itself, as in the recorded build. The generated
``[frozen]`` table came out byte-identical to the committed one. ``make
signoff-update`` then ran on a folder without ``build/handoff/update``:

.. table:: ``make signoff-update`` from a build folder without its hand-off views

   ============================================ ===============================================
   step                                         result
   ============================================ ===============================================
   ``handoff-update``                           LEF, SS/TT/FF Liberty, SPEF and GDS built
   ``signoff run signoff/keyer_update.toml``    ``SIGNOFF PASS keyer-update: 32 passed``,
                                                ``rebuilt`` 5 of 5; setup +10.2 ps, hold
                                                +15.5 ps, 72.69 mW, IR 2.06%, 82,829 placed
                                                cells, 366,567 um, 760,054 vias; 2,632 cells
                                                added, 6,427 resized, 35 moved, 18,853 nets
                                                rerouted
   own checks                                   clock tree SS 224.7 to 284.2 ps, skew 59.4 ps;
                                                FF 140.1 to 180.8 ps, skew 40.7 ps; scan
                                                shift, four-state, SLVT share, exception
                                                census: all PASS
   clock-tree fault, clean input                PASS, ``u_bank0`` clock pin at 274.4 ps
   clock-tree fault, bad input                  ``clock_tree FAIL: insertion 417.3 ps over
                                                350 ps at u_flare_banks.u_bank0.u_macro/clk,
                                                skew 192.5 ps over 80 ps``
   other fault cases                            clean inputs pass, each bad input caught
   ============================================ ===============================================

Every figure equals the release 1.0 record of the kit-update database. Taken
together, the two halves are what ``make signoff`` runs, started on a build
folder that held both databases and no hand-off views. They were run as two
commands, because the frozen half could start while the ECO was still being
rebuilt. ``make signoff`` itself, as one command, was not run from this state.

Rebuild after the synthesis comment fix
---------------------------------------

Commit 13c571a corrects a comment in ``flow/settings/synth.mk``. The stage
hashes read the whole file, so the synthesis hash changed and every stage of
both release 1.0 databases runs again on this tree. The build folder was
empty on this machine, and the frozen database was rebuilt from the files of
commit 13c571a at the flow's 8 threads in 1 h 57 min, then the kit-update ECO
in 2 h 6 min (its first timing round met DRT-1231 and ran again with the pin
by itself, as before). ``make handoff-update`` then gave the LEF and SS/TT/FF
Liberty of ``views/update/`` byte for byte, and the generated ``[frozen]``
table equals ``signoff/keyer_update_frozen.toml``.

.. table:: Frozen database rebuilt on the tree of commit d3c590f

   ======================================= ===============================================
   check                                   result
   ======================================= ===============================================
   ``make handoff-frozen``, then ``cmp``   LEF and SS/TT/FF Liberty byte-identical to
   with ``views/frozen/``                  the committed views
   ``signoff run signoff/keyer.toml``      ``SIGNOFF PASS keyer: 31 passed``; setup
                                           +17.2 ps, hold +8.9 ps, 71.68 mW, 0 routing violations
                                           (``runs/signoff_frozen_rebuild.txt``);
                                           ``record`` 19 of 19 within 2% of the row
   ``make own-checks-frozen``              scan shift, four-state, clock tree SS and FF,
                                           SLVT share, utilization, exception census:
                                           all PASS
   ``make check-faults-frozen``            every clean input passes and every bad input
                                           is caught (clock tree: insertion 413.5 ps,
                                           skew 200.9 ps, as before)
   ======================================= ===============================================

``signoff run signoff/keyer_update.toml`` on the rebuilt kit-update database
(tree of commit ec74a31) ended ``SIGNOFF PASS keyer-update: 32 passed`` with
the recorded figures: setup +10.2 ps, hold +15.5 ps, 72.69 mW, ``record`` 19
of 19 (``runs/signoff_update_rebuild.txt``). ``make own-checks-update`` and
``make check-faults-update`` passed on it: every own check passes, every clean
input passes and every bad input is caught (clock tree: insertion 417.3 ps,
skew 192.5 ps, as before).
