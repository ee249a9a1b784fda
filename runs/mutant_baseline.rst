Mutant baseline on the RTL as Yosys reads it
=============================================

The first ``signoff run signoff/keyer.toml --only mutants`` (commit 31f68ef)
stopped before drawing a mutant, because its baseline run with no mutant on
failed::

   ERROR mutants      0 of 1 items passed, 17 s
           error run: with no mutant on, run test=workload of keyer_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL (248 errors), after:
           ERROR at 1810.000 ns, vid edge 1810: output data of the transfer
           accepted at edge 1789: lane 0 expected f7406a024014 seen f74000000000

The bench had passed the same RTL in Verilator. The green and blue outputs
were zero and the red one right, which pointed at flare coefficients beyond
the first row. Each unit was read through Yosys (``read_slang``, ``proc``)
alone and simulated with the rest as RTL. Only ``keyer_ahb`` failed. Yosys
read the staging write ``row_q[32 * address_q[4:2] +: 32]`` with a base too
narrow for the product, so the words landed in the wrong place of the row.
The coefficient read word in ``keyer_flare_banks`` had the same form.

Both were rewritten, the staging row with one enable a word and the read
word with an array index (commit 1b97e80). The synthesized netlist of every
earlier flow run carries the fault, so every flow result before that commit
is void for function, though its timing stands.

.. table:: Before and after

   ============================ ============== =================================
   run                          31f68ef        1b97e80
   ============================ ============== =================================
   mutant baseline              fails          passes
   mutants, all (bar 26 of 30)  not drawn      28 of 30 after the bench update
   mutants, control (bar 14/20) not drawn      19 of 20 after the bench update
   ============================ ============== =================================

Of the four first survivors, the settle-time constant of the settings channel
is now caught by a lower bound on the restore time in ``test=video_reset``
(commit e242e08). The others only repeat a read of an unchanged shadow word or
change a case item of ``keyer_ahb`` that no state after a reset selects; they
stay as survivors.
