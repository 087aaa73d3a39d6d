Every OpenROAD session in a fixed context: both levels rebuilt, the ECO top not yet signed off
==============================================================================================

This run takes up the ECO top that differed from one clean build of 17ec192 to
the next (setup +13.5, +45.0 and +51.6 ps at SS from the same inputs, the
first line that differs being the incremental global route's usage table and
wire length). Times are UTC on 29 December, on a machine with 15 cores.

The mend
--------

The builds that differed had the same inputs and differed in the process
that ran the ECO session: OpenMP's thread count (``OMP_NUM_THREADS``, which
the flow did not set, so that it took the machine's processor count), and
the make target that ran it (``make signoff`` runs ``make eco-gds`` as a
sub-make, whose environment holds other make variables than a ``make
eco-gds`` typed at a shell). Which part of OpenROAD reads each of these was
not found: the tool is a stripped binary here. So the flow now fixes the
whole context rather than one part of it. Commit fded8ef adds
``flow/scripts/openroad_session.sh``, through which every ``$(OPENROAD)``
session of the Makefiles runs:

- ``OMP_NUM_THREADS`` is the session's thread count (``THREADS``) and
  ``OMP_DYNAMIC`` is off;
- the environment holds only the variables that the flow's Tcl scripts read
  as ``::env(NAME)`` (found in the scripts each time), with a fixed
  ``PATH``, locale and time zone: make's own variables and the caller's
  shell do not reach the session;
- address space layout randomization is off (``setarch -R``);
- standard input is empty.

The wrapper is an input of every stage's stamp, so a build made before it is
made again. The checks under ``tests/`` that call ``openroad`` themselves
(at one thread) and Yosys and ABC in synthesis are not run through it.

Both levels in the fixed context
--------------------------------

``make signoff`` on a fresh clone of fded8ef in an empty build folder, with
make's defaults (``THREADS=4``, ``ROUTE_THREADS=8``), started at 00:45.
Beside it, until 03:50, the flow of 17ec192 (no wrapper) built the tile and
the top at ``THREADS=8`` in another folder.

Every stage digest of the tile is the same in both builds and equal to run
record 40's where that record gives one: ``floorplan`` 4b7b030d, ``pdn``
b74bbd86, ``scan`` 75c5ba41, ``global_place`` 624cc67b, ``placed``
6a126cf6, ``grid`` f09c710c, ``cts`` 90ccae8e, ``global_route`` 3a0260fd,
``route`` eba2d5d2, ``eco`` 412f9a0a, ``vt_swap`` 3e89d407, ``final``
e12a98bd. The top's digests in the fixed context: ``floorplan`` b0fcc97f,
``pdn`` 2979fd79, ``scan`` 99531cf6, ``global_place`` 9b0d5fc7, ``placed``
48d5ae6c, ``cts`` 755fa565, ``global_route`` 5433e693, ``route`` 3088bdfe,
``eco`` 6f6dcdd7, ``final`` 2319ed58: release 1.4.1's, digest for digest
(run record 40); the build without the wrapper gave the same through
``route`` before it was stopped. So the fixed context changes neither
level's layout. The make's steps ``tile_gds``, ``tile_views``, ``top_gds``
(the top's GDS at 04:50) and ``signoff_tile`` passed, the last with
``SIGNOFF PASS rems_tile`` (27 passed; setup 0.040606 ns, hold 0.013327 ns,
as recorded).

The ECO top in the fixed context
--------------------------------

Two builds of the ECO top in the fixed context, side by side from 05:27, each
on a fresh clone of fded8ef holding copies of the tile and the top of the
``make signoff`` above (``make eco-gds``, make's defaults, the tile's and the
top's files marked old with ``-o`` since their stamps were written in the
other folder):

- the first from a plain shell;
- the second from a longer folder name, on 8 of the 15 processors
  (``taskset -c 0-7``), with ``OMP_NUM_THREADS=15``, ``MAKEFLAGS`` and
  ``MAKE_TERMOUT`` set as under ``make signoff`` from a terminal, and one more
  variable of 3,000 characters in its environment.

Their ECO logs are the same line for line through the incremental global
route, the first lines that differed between the builds of 17ec192, leaving
out times and memory:

.. code-block:: text

   eco patched at ss: setup -780.8 ps, hold 27.1 ps
   eco repaired at ss: setup 14.0 ps, hold 27.1 ps
   eco patch: 675 cells added, 285 removed, 1 resized
   Total          5280707         50240            0.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 31629 um
   eco route: 4031 nets to route, 15934 nets held (319 clock)

The wire length differs from each of the three builds of 17ec192 (31,737,
31,658 and 31,767 um). The two logs stay the same, all 368 lines but
times and memory, through 70% of the detailed route's first pass (2,153
violations in both), where both builds were stopped at 06:05 so that the
session could end; neither reached its digest, sign-off or record.

CI: ``.ci/run`` with an empty ``HOME`` on a fresh clone of fded8ef: "ci:
every check passed" (00:47 to 01:13, beside the two builds).

What stays open
---------------

- The ECO top has not been built by ``make signoff`` in the fixed context,
  nor signed off, nor recorded: ``runs/signoff.csv``, the hand-off views
  ``rems_trig_1_5`` and the README's release 1.5 figures are still run
  record 40's, whose ECO was built without the wrapper. The ``make signoff``
  started at 00:45 was stopped at 06:05 in its step ``signoff_top``, before
  it reached the ECO; at make's defaults it takes about five hours here.
- A second build on another machine has not been made; the second context
  above is this machine with another processor set.
