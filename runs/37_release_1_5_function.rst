Release 1.5: function checks of the patched holdoff RTL and bench
=================================================================

Release 1.5 adds the trigger holdoff of the Rems-TRIG specification, section
Trigger holdoff (release 1.5), as patches to a copy of release 1.4's RTL and
bench: ``eco/holdoff_rtl.patch`` (the register bank's ``HOLDOFF``, ``STATUS[1]``
and ID revision, the trigger's holdoff counter and commit delay) and
``eco/holdoff_bench.patch`` (the model's holdoff and the new bench runs).
``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/rems_trig_eco/src`` and
applies both; ``eco/design.json`` lists those copies. This record is the first
sign-off run of that design file.

How it was run
--------------

In ``/work/main`` on the committed patches (the commit that lands this record),
on a new machine with an empty build folder, 02:22 to 02:39 UTC, beside the
clean build of release 1.4 (8 threads):

.. code-block:: text

   make eco-src
   signoff run signoff/rems_trig_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/t_eco_fn

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 460 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 1007 s
   figures: bench_symbols_per_cycle=24 bench_cycles=12000
   SIGNOFF PARTIAL rems_trig_eco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The lock check compares the frozen RTL, bench and limits with the lock, so
the patches left release 1.4's files as they are.

The bench ran the twelve runs of ``eco/design.json``: release 1.4's nine, at
H = 0 (the reset value) on the patched RTL and model, with ``holdoff_registers``
folded into the run of ``registers``, and three new ones:
``holdoff_timing,holdoff_control`` (H = 1, a middle value, back-to-back
matches, matches placed at the edges of a holdoff of 5, ``HOLDOFF`` written
during a holdoff and at strobe edges, commit and disarm against a running
holdoff), ``holdoff_resets`` (core reset and APB reset alone during a holdoff,
each at several cycles, and the first access after each reset) and
``holdoff_max`` (H = 65535). All passed.

Coverage: 307 of 309 lines (99.35%) and 107 of 108 branches (99.07%). The
lines left are ``apb_bridge.sv`` 111 and 112, the default branch of the
bridge's state decode, as in release 1.4; every line of the patch is covered.

Mutants: 30 of 30 caught in the whole design and 20 of 20 in the control
logic; one of each was proved equivalent. Five mutants fell in the patch's
logic: four were caught (``holdoff_left``'s reset value, ``select_holdoff``,
the count-down enable ``count_valid & holding`` and ``holding`` stuck at 0),
and one was proved equivalent: the commit delay's reset stuck off
(``local_rst`` as the condition of ``commit_delay <= '0``). The commit is 0
throughout a core reset, so the two delay registers clear within two edges
either way; the reset is kept as the specification states it, and no bench run
can tell the two apart.

Not run here: the gate-level simulation, the equivalence of the ECO top with
the patched synthesis and every layout check, which need the ECO's database
(run record 38).
