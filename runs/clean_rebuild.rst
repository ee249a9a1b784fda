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
