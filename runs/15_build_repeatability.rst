Build repeatability: the tile built twice from one commit
==========================================================

Run record 14's clean build of commit 4224b80 gave a tile that differed from
the working build's, and a top 60 ps apart at sign-off. This run found the
cause, removed it, and built the tile of commit 08a4fd7 twice, in two fresh
clones in two folders (``make views THREADS=8 ROUTE_THREADS=8``, side by
side).

Cause
-----

The stage databases of the three earlier tile builds (the working build, the
clean clones of dc35c5a and 4224b80) were written out as DEF and compared.
Every stage up to the grid was identical. In the clock tree stage the two
builds' logs agreed line for line up to the mirroring::

   working build   [INFO DPL-0020] Mirrored 6185 instances
   clone 4224b80   [INFO DPL-0020] Mirrored 6186 instances

and the DEFs differed in one cell::

   - regfile/_08478_ NAND2x1_ASAP7_75t_L + PLACED ( 48816 69120 ) N ;
   - regfile/_08478_ NAND2x1_ASAP7_75t_L + PLACED ( 48816 69120 ) FN ;

The global route stage's legalization set that cell back to N (it returned
3,300 FN cells to 151), so its final DEF was identical in all three builds,
but its first global route had run on the other orientation. The guides
differed (33,479 lines of ``write_guides`` output), and so did every routed
stage after it. The database file alone would have hidden this, since it
holds the guides and the DEF does not.

Run four times on the saved clock tree database, legalization and mirroring
gave the same 6,185 mirrored cells each time, so the mirroring did not depend
on the placement it read. It depended on the state of the session that had
just repaired timing, most likely through the order in which that session
had allocated its objects. The gain was small and taken back by the next
legalization in any case.

Fix (commit 08a4fd7)
--------------------

- No stage mirrors cells (tile and top, after placement and after the clock
  tree).
- Every stage writes its DEF and that file's SHA-256 next to its database
  (``STAGE.digest``, and a ``Stage digest`` line in its log), so two builds are
  compared stage by stage.

Result
------

Both clones wrote the same digest at every stage:

==============  ================
Stage           SHA-256 (first
                16 digits)
==============  ================
floorplan       4b7b030d2c89d4ae
pdn             b74bbd8692159b29
scan            75c5ba414a13f8fb
global_place    94682d49b2ed6cf5
placed          1852864c03c4ac42
grid            cf35e4013e859ce0
cts             7cb66fc60c4c984a
global_route    7a1d306cd7135b45
route           f7e54bf842630dfe
eco             cff9944d5012433a
vt_swap         7f7fcbac62813b28
final           a6833ef91c4b06b8
==============  ================

Synthesis (``synth.odb``) was already byte-identical in all earlier builds.
The logs differed only in elapsed times and memory figures.

The tile's figures in this build, from the stage logs (extracted parasitics):

================================  ================  =================
Figure                            Run 06 tile       Commit 08a4fd7
================================  ================  =================
Hold margin of the repairs        8 ps              14 ps
Setup at SS before the ECO        +2.9 ps           -62.1 ps
Hold at FF before the ECO         +3.6 ps           +11.1 ps
Setup at SS after the Vt swap     +10.1 ps          +6.4 ps
Hold at FF after the Vt swap      +4.3 ps           +13.8 ps
SLVT share                        1.0%              1.7%
================================  ================  =================

With 6.4 ps of setup the tile fell short of the +10 ps that closure aims
at, so the routed Vt swap now works to a 20 ps margin (commit 2a12342). In
the first clone, pulled to that commit, only the Vt swap, the final stage and
the views ran again. They gave +20.2 ps at SS with 50 more SLVT cells (2.0%)
and hold +13.8 ps at FF.

Not checked here: the top's repeatability, which needs two top builds of one
commit, and a thread count other than 8. The sign-off figures of this tile
come from the ``make signoff`` run that follows.
