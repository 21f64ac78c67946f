Top equivalence, run 1
======================

A clean ``make signoff`` of commit 073ae3f stopped at the top's
equivalence check, which gave no answer within its budget::

  FAIL equiv rast_top 6_final.v: exit 2 after 1750 s: INCONCLUSIVE (exit 2): no-proof no relation
  between the registers was found; ... ladder left out: no stage is read. stage read:
  in/stages/read.v:4868: instance u_tile_w0 (rast_tile) in module rast_top: rast_tile is defined nowhere, ...

The same proof had passed in 438 s in clean sign-off run 1, and its report
there holds the same line. The stage files that guide the proof come from
a second synthesis of the top, where the tiles are black boxes. They
instance ``rast_tile`` and never define it, so the equivalence tool
refused every stage and searched for a relation between the registers
without them. That search ends within the budget or not, depending on the
machine's load. The tile's proof was never affected, since it has no
black box.

Fix
---

The reference and the netlist already read the tiles' pins from the
reference's box file. The job now appends that file to every stage file
as well, so that the stages are read (commit e6ad89d). It also prints what
became of the stages and fails when none is read, since a proof that
passes without them depends on the load again. The budget is unchanged
at 1,800 s.

A second target, ``make equiv-fault``, runs the same job on a copy of the
netlist in which one AND gate is changed to an OR
(``scripts/swap_gate.py``). It passes only when the proof ends in a
difference. An inconclusive result or a proof fails it.

Runs on the build of clean sign-off run 1
-----------------------------------------

All on the top's final netlist of clean sign-off run 1 (commit 07ce66f),
4 threads, with the machine otherwise idle.

======================================  ===========  ======================================
Run                                     Time         Result
======================================  ===========  ======================================
Stages refused (clean sign-off run 1)   438 s        equivalent, stages not read
Stages read (e6ad89d)                   35 s         equivalent, "ladder: it served"
Stages refused, check of e6ad89d        522 s        equivalent, but FAIL: stages not read
One gate swapped (``_076919_``,         161 s        not equivalent
AND2x2 to OR2x2)
Same, ``EXPECT_DIFFERENCE``             183 s        PASS, the planted fault is found
======================================  ===========  ======================================

The third row ran the check of e6ad89d with the appending step taken out,
to see the new failure once. The search still found its proof, in 522 s
at 2 threads, and the check failed it as intended::

  stages: but for the ladder not taken: in/stages/cells.v: golden-undefined-module: ...
  FAIL equiv rast_top 6_final.v: exit 0 after 522 s: the stage files were not read

With the stages read, the report says::

  stages: data only. With them: ladder: it served
  PASS equiv rast_top 6_final.v: equivalent to the RTL in 35 s

Three runs on the build of clean sign-off run 2
-----------------------------------------------

Clean sign-off run 2 rebuilt both levels from a clean checkout of commit
0c91213. Its own checks ran the top's proof once, while the tile's
sign-off ran beside them, and then the proof with the planted fault. Two
more runs of ``make equiv LEVEL=rast_top EQUIV_STAGE=6_final`` followed on
the same build while the top's sign-off ran (load average about 11 on 15
cores). Each read the stages::

  stages: data only. With them: ladder: it served

==========================  ==========  ===================================
Run                         Time        Beside
==========================  ==========  ===================================
1 (``make signoff``)        39 s        the tile's sign-off, own checks
2                           36 s        the top's sign-off
3                           35 s        the top's sign-off
Planted fault               179 s       the tile's sign-off, own checks
==========================  ==========  ===================================

All three are equivalent, and the planted fault is found
(``PASS equiv rast_top swapped.v: the planted fault is found in 179 s``).
The budget of 1,800 s is now about 50 times the proof's time. CI runs the
same job, and now the planted fault too.
