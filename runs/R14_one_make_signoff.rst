R14: one ``make signoff`` from a clean checkout
===============================================

R13 made every result of commit d9947ab from one clean checkout, but in
several make calls, since the sign-off command refuses ``--record`` in a
release run and the release target stopped there. This run is the single
call that the specification's sign-off section asks for, on commit
6ee866e, whose layout inputs are those of d9947ab. Nothing in the design,
the constraints or the flow changed.

The run
-------

A fresh clone of 6ee866e with an empty ``build/`` (a link to a new folder),
and one call::

  make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 PNR_THREADS=8

It built both levels from the RTL to GDS, ran the sign-off command in full
at the slice and then at the top, and ran the project's own checks beside
them. Make ended with exit status 0. The flow took about 15 minutes for
both levels, the slice's sign-off run about 18 minutes and the top's 1 h
53 min.

===== ============ ========= =====================================================
run   level        kind      verdict
===== ============ ========= =====================================================
s18   attn_slice   sign-off  SIGNOFF PASS attn_slice: 28 passed; not applicable:
                             frozen, antenna, rebuilt, levels, faults, record
s19   yorkton_attn sign-off  SIGNOFF PASS yorkton_attn: 29 passed; not applicable:
                             frozen, antenna, rebuilt, faults, record
s20   attn_slice   release   SIGNOFF FAIL attn_slice (not signed off): 28 passed;
                             failed: mutants
===== ============ ========= =====================================================

Both runs wrote their figures with ``--record``, and ``runs/signoff.csv``
came out unchanged, figure for figure. The routed summaries of both
levels are the same, line for line, as R13's, and so is every figure in
the top's report apart from the simulation's run time. The flow is
deterministic at a fixed thread count, so R13's records stand for this
commit too.

The project's checks in the same call all passed:

* the routed slack gate at both levels, and its failure case;
* the scan shift simulation of every chain at both levels, and the
  swapped-link case, which it rejects;
* the four-state check (``CONTROL X PASS``) and its unreset case;
* flat timing, both modes, SS and FF, with a SPEF for each slice copy:
  func SS +1.2 ps setup, func FF +10.3 ps hold, the same as R13;
* the bank path report (64 pairs at 8 edges) and the flat timing failure
  cases;
* the proofs of the four slice survivors and their lemmas;
* the floorplan and scan checks at both levels, with their failure cases.

================================ ============ ============ ============
sign-off figure                  R13          R14          run
================================ ============ ============ ============
top setup, func SS               +28.2 ps     +28.2 ps     s19
top hold, func FF                +9.9 ps      +9.9 ps      s19
slice setup, func SS             +22.2 ps     +22.2 ps     s18
slice hold, func FF              +10.1 ps     +10.1 ps     s18
top IR drop VDD / VSS            2.21 / 1.78% 2.21 / 1.78% s19
slice IR drop VDD / VSS          0.27 / 0.28% 0.27 / 0.28% s18
top power, TT workload           414.4 mW     414.4 mW     s19
slice mutants, with slice bench  26/30, 19/20 26/30, 19/20 s18
top mutants                      28/30, 15/20 28/30, 15/20 s19
================================ ============ ============ ============

The release bars
----------------

``make release`` then ran on the same build. The slice's release run
(s20) failed on its mutant count alone, as s16 did on R13's build::

  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  record       17 of 17 items passed
  SIGNOFF FAIL attn_slice (not signed off): 28 passed; failed: mutants

Make stopped there, since the top's release run depends on the slice's,
so the top's release run was not repeated on this build. On R13's build
of the same layout it failed only on ``levels`` (s17).

What was not run
----------------

``make signoff`` does not build the hand-off views. ``make handoff`` then
built them from the same build, and its check passed (``PASS handoff:
attn_slice and yorkton_attn views, eight slice instances, bank path tables
at SS and FF``). The top's release run was not repeated (see above).
