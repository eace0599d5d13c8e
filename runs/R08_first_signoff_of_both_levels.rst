R08: first full sign-off runs of both levels, and what they changed
===================================================================

Commits 2606bdd (slice) and c975443 (top), ``signoff run`` in full at each
level with 4 and 6 cores. The slice's run took 73 minutes. The top's run was
stopped after 50 minutes and twelve checks, once these findings had changed
the design; the run of the changed design is R09.

Slice
-----

Every check passed but two:

::

  FAIL  ir        drop/VDD: 0.59343 % (at most 0.5), 4.15 mV at clkbuf_leaf_1_clk (78.3, 81.81)
                  note: static, with ideal supplies: VDD over its 23 pin shapes on M6
  FAIL  gatesim   synth/test=workload: fails from seed2, seed3, ones:
                  Assertion failed in yorkton_tb.dut.u_collect.credits_bounded

``electrical`` passed: the port buffers and the SRAMs' own clock buffers of
R07 removed both misses of R06, and ``clocks`` passed with every clock pin
within 60 ps at TT.

The drop sits on the M1 and M2 rails and the via stacks between the M5
straps, which stood 5.4 um apart. They now stand every 2.7 um, as they
already did over the SRAMs.

Top
---

``equiv`` and ``rtl`` failed on 56 slice scan inputs. The flow had put a
lockup latch in front of slices 1 to 7 in every chain, which the RTL chains
straight from slice to slice, and ``[[inserted]]`` names only ports. The
lockup now ends each chain inside the slice, before its ``scan_out``
buffer, and the top links the slices as the RTL does. The slice's
``scan_out`` then changes in the low phase, so its shift-mode output delay
became a quarter period: a first build with half a period missed shift setup
by 256 ps.

``gatesim`` failed at both levels from random power-up state (the seeds
'ones', 1, 2 and 3 of the top's ``u_lane`` and ``u_collect`` assertions).
The RTL fails the same way in Verilator with ``+verilator+rand+reset+2``.
Two causes:

- The slices' reset came through a three-stage pipeline without a reset, so
  the slices ran on power-up state with ``rst_n`` high for three cycles.
- The bench held ``rst_n`` low from time 0 without an edge, so asynchronous
  clears in a random state did not act before the first clock edge.

The bench now starts both resets high and drops them at time 0. A first fix
cleared the pipeline asynchronously, but a raw reset may reach only
synchronizer chains in the crossings check, and with ``core_rst_n`` as the
clear a random low output gave the pipeline no edge. Each slice now takes
``rst_n`` through a reset synchronizer of its own (commit fcf61dc, the RTL
freeze). From random state (seeds 1 to 3 and all ones) and from zero, the
workload, reset, stall and register tests pass in Verilator.

``crossings`` failed on 2,651 crossings with no entry. The top's
configuration now lists the handshake and interrupt synchronizers, both
resets, the held handshake data in both directions, the raw resets'
assertion into the synchronous-reset registers (through the synchronizers'
clears and the output gates), and ``scan_in``.

Passed in the top's run before it was stopped: lock, size, structure,
design, bench, coverage, placement, mutants. Not reached: grid, lvs,
parasitics, electrical, slack, corners, routing, macros, drc, power, ir,
clocks and the rest.

Flat timing and the bank paths
------------------------------

On the routed top of c975443 with both levels extracted, all four sessions
passed: functional SS setup met (latch borrow paths at 0.0 ps) with hold
+16.1 ps, FF setup +41.0 ps with hold +3.6 ps, and shift mode at both
corners. All 64 bank and lane pairs passed through exactly eight register
edges. The tightest setup at SS was +150.3 ps on stage 4 (the slice's
``bank_rdata`` register to the spine stage) and the tightest hold at FF
+6.0 ps on stage 6 (the crossbar's input register to its lane register).
