Yorkton-ATTN integration notes
==============================

These notes are for the team that places Yorkton-ATTN in the NPU cluster.
The ports, registers and reset behaviour are in the *Yorkton-ATTN
interface*; this page covers what the cluster has to provide and what it gets.

Hand-off views
--------------

``make`` builds, from the committed sources, each level's synthesized,
placed and routed netlists (``build/LEVEL/synth.v``, ``placed.v``,
``routed.v``), the routed DEF (``final.def``) and GDS (``final.gds``), and the
slice's abstract (``build/attn_slice/attn_slice.lef`` and a timing view for
each of the SS, TT and FF corners). ``make flat-timing`` adds each level's
extracted SPEF. The README's status table says what is signed off and what
is open.

The constraints for each level and mode are ``constraints/LEVEL.MODE.sdc``
(``func`` and ``shift``), in ps and fF. They count the port budgets from the
mean clock arrival at the unit's registers.

Clocks and resets
-----------------

``clk`` runs at 1.05 GHz and ``reg_clk`` at 100 MHz; the two are treated as
asynchronous and every crossing is inside the unit. Both clocks must run while
either reset is asserted, and each reset must be held for at least its
minimum length (32 ``clk`` cycles for ``rst_n``, 4 ``reg_clk`` cycles for
``reg_rst_n``). Both resets may be asserted at any time, independently.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. The unit
has nine scan chains: chains 0 to 7 on ``clk``, each running through the same
chain of all eight slices and then the top's own flops, and chain 8 on
``reg_clk``. ``test_mode`` bypasses the reset synchronizers.

Placement in the cluster
------------------------

The outline is 939.2 x 375.6 um. The fill stream enters on the west edge,
the result stream leaves on the east edge, and the register port is on the
north edge above the centre. The monitor keep-out lies in the spine, 40 x 40
um, centred on the horizontal centre line 313 um from the west edge; the
cluster places the thermal and process monitor there. The unit routes
signals on M1 to M7 and uses M8 and M9 for its power mesh; the cluster's
bumps feed that mesh directly over the unit.

Software
--------

A job is started by writing LEN, the tolerances and, for a safety-mechanism
test, INJ_CTRL and INJ_POS, then CTRL.START. Up to four jobs can be queued.
The fill stream must then carry each job's 16 query beats and 4L position
beats, in job order, and the result stream returns 32 beats per job in the
same order. A TOL_SCORE of 0 and a TOL_OUT of 32,768 never flag a
fault-free job. After a score or output interrupt, the flag bitmaps name the
lane, bank and tile group that failed; CTRL.CLEAR_FLAGS clears them.
