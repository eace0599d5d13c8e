R04: function checks of both levels
===================================

Commit 2af1961 (RTL of ac7c413), sign-off's ``lock``, ``design``, ``bench``
and ``mutants`` at the top and ``lock``, ``design`` and ``bench`` at the
slice, 4 to 6 cores.

The ten bench runs passed in Verilator in 68 s of sign-off's time at the top
(about 19 s of simulation), with ``bench_attention_cycles`` 16,400 and
``bench_lane_width`` 4, so the goal ``attention_cycles_w16`` is 4,100
against 4,200. The slice's runs, the same bench with ``dut.u_slice_0`` as the
block, passed as well.

The first sign-off bench build failed: Verilator's split output could not
compile the bench's ``status_word`` function once it was kept out of line
(``declaration ... outside of class is not definition``). The function is
small and is now inlined (commit ac7c413).

Mutants took 21 minutes and passed: 29 of 30 caught over all modules (six
more were proved to change nothing and one was set aside as an idle RAM
pin), and 14 of 20 in control logic, which is the bar exactly. The
survivors, each still to be answered by a better test:

===== ==================================================================== ==========================================
#     mutant                                                               why no run saw it
===== ==================================================================== ==========================================
8     bit 79 of the value-field injection mask stuck at 0 (slice 6)        the injection runs flip other value bits
91    the checksum macro also read on odd key beats (slice 7)              the extra reads only take idle cycles that
                                                                           the write-out did not need
93    ``value_inject_pending`` ignores ``line_valid``                      no armed job follows a job whose value
                                                                           injection is still in flight
95    the reciprocal's ``busy`` loses its reset (slice 4)                  Verilator starts from zeros, so a lost
                                                                           reset shows only from a random start
97    auto closes do not start the fill path's close timer                 the query rule already holds the next
                                                                           job's close past the write-out
104   ``frame_group[2]`` toggles during query beats                        16 query beats toggle it an even number of
                                                                           times, and it is not read during queries
106   lane 2's output check is never armed                                 no injection run makes lane 2 flag
===== ==================================================================== ==========================================

Survivor 106 showed a real gap: lane 2's output check is dropped only when
the value stream pauses before a group's check, and no injection run paused
there. The injection run now holds the fill stream after a group with a
value flip in bank 6 at bit 79 and requires all eight lanes to flag, and a
value flip in a job's last row is followed by an armed job (commit after
8fa359c). The mutant check then caught 30 of 30 over all modules and 15 of 20
in control logic; 91, 93, 95, 97 and 104 remain. Survivor 93 only lets the
next armed job start one step earlier, which the documents leave free, so it
is taken as equivalent in function; the reasons for the others stand above.

Not run: coverage (from RTL freeze on), gatesim, and everything after
placement.
