R06: second full sign-off run of the slice
==========================================

Commit 92dc7e9 (the slice rerouted with its SRAM clocks on ungated leaves,
GDS streamed by ``make gds``); ``signoff run signoff/attn_slice.toml`` with
4 cores. At the time of this record the run had reported the checks below
after 32 minutes; gatesim, power, ir, drc, clocks, sdc, constrained,
exceptions, bench, mutants and the project group had not reported yet, so
they stay open here.

Flow figures of the routed slice: setup +15.2 ps at SS and +157.5 ps at FF,
hold +3.0 ps at SS and +4.5 ps at FF, in both modes, with extracted
parasitics; no overflow, no router violation, 418,281 um of wire; 834 tree
cells and 8,855 hold buffers (73,476 cells after the tree, from 63,720
placed).

============ ====== ========================================================
check        result notes
============ ====== ========================================================
lock         pass
size         pass
design       pass
structure    pass   ``test_mode`` allowed as unread, with its reason
placement    pass
grid         pass
lvs          pass   SRAMs taken as their LEF pins
crossings    pass
equiv        pass   the SRAM clock pins now match (they failed in R05)
parasitics   pass
slack        pass   36 of 36: setup and hold, both modes, SS, TT and FF
corners      pass
routing      pass
coverage     pass
macros       pass
rtl          pass   all registers decided (1,271 were undecided in R05)
electrical   fail   see below
============ ====== ========================================================

``electrical`` failed on two points:

- ``port_buffers``: 96 slice ports meet logic with no buffer between
  (``fill_close``, ``fill_qwe``, ``fill_we``, ``inj_bit`` and more). The
  flow does not buffer the slice's ports yet.
- ``slew`` in both modes at SS: three clock pins in bank 1's value write
  buffer at 0.3206 ns against 0.32 (``pop_pointer``, ``occupied[0]``), behind
  that buffer's clock gate.

Both stand in ``signoff/pending``. R05's clock slew of 86 ps at TT came from
the same gated leaves; the ``clocks`` check of this run had not reported.
