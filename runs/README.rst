Runs
====

Each row is one flow run at full size. Slack is setup at the SS corner in
ps; hold, overflow and DRC are given once the flow reaches the stage that
measures them. Area is the core area of the level in um2. The record of each
run that decided something is beside this file. ``signoff.csv`` holds the
main figures of the last recorded sign-off run of each level, written by
the sign-off command with ``--record``: both levels' from R17 (runs s28
and s29). Later runs are compared with it.

===== ======== ============= ========= ======== ======= ===== ========= ===== ======== ======================================
run   commit   level         stage     WNS      TNS     hold  overflow  DRC   area     decided
===== ======== ============= ========= ======== ======= ===== ========= ===== ======== ======================================
R01   afb64b0  attn_slice    synthesis +2 est.  n/a     n/a   n/a       n/a   n/a      W = 4 from the cell counts
R01   afb64b0  yorkton_attn  synthesis +6 est.  n/a     n/a   n/a       n/a   n/a
R02   49854f8  attn_slice    placement +34.7    0       n/a   none      n/a   33,790   slice outline grows past the plan
R02   49854f8  yorkton_attn  placement -53.8    -153.8  n/a   none      n/a   409,810  second fill-bus register
R03   b5e5f99  attn_slice    placement +16.5    0       n/a   none      n/a   27,679   W = 4 outline
R03   b5e5f99  yorkton_attn  placement +40.1    0       n/a   none      n/a   349,888
R05   836a2c1  attn_slice    route     +19.8    0       +4.4  none      0     27,679   SRAM clocks on ungated leaves
R06   92dc7e9  attn_slice    route     +15.2    0       +3.0  none      0     27,679   first sign-off misses listed
R06   92dc7e9  yorkton_attn  placement +40.3    0       n/a   none      n/a   349,888
R07   2606bdd  attn_slice    route     +29.2    0       +6.8  none      0     27,679   port and SRAM clock buffers
R07   2606bdd  yorkton_attn  route     -39.2    -1,838  +4.3  none      0     349,888  fill path held at the west end
R08   c975443  yorkton_attn  route     0.0      0       +3.6  none      0     349,888  first sign-off runs of both levels
R09   b95d805  attn_slice    route     +14.0    0       +8.7  none      0     27,679   M5 every 2.7 um, chain-end lockups
R09   b95d805  yorkton_attn  route     +31.6    0       +1.4  none      0     349,888  slice reset synchronizers, freeze
R10   d4b325e  attn_slice    sign-off  +20.6    0       +8.6  none      0     27,679   slice bench, OPEN on mutants only
R10   d238b20  yorkton_attn  sign-off  +16.4    0       +2.7  none      0     349,888  19 checks pass, run ended (memory)
R11   bbaa136  attn_slice    route     +14.0    0       +8.7  none      0     27,679   ECO stage leaves the slice as it is
R11   bbaa136  yorkton_attn  route     +21.6    0       +6.0  none      0     349,888  8 um mesh, ECO from -10.8 ps
R11   bbaa136  yorkton_attn  sign-off  +9.8     0       +7.1  none      0     349,888  28 checks pass, OPEN on levels
R11   88c9565  attn_slice    sign-off  +20.6    0       +8.6  none      0     27,679   SIGNOFF PASS, mutants 26 of 30
R11   8e0dfc0  yorkton_attn  sign-off  +9.8     0       +7.1  none      0     349,888  SIGNOFF PASS, 29 checks
R12   26beeef  attn_slice    route     +14.0    0       +8.7  none      0     27,679   unchanged layout, rebuilt clean
R12   26beeef  yorkton_attn  route     +17.6    0       +6.0  none      0     349,888  bypass as AO22, met before the ECO
R12   26beeef  attn_slice    sign-off  +20.6    0       +8.6  none      0     27,679   SIGNOFF PASS, 27 checks (s11)
R12   26beeef  yorkton_attn  sign-off  +0.5     0       +6.9  none      0     349,888  FAIL on one sdc item, 28 pass (s12)
R13   f3740f1  attn_slice    route     +17.4    0       +10.4 none      0     27,679   reference read with wires, hold floor
R13   f3740f1  yorkton_attn  route     +23.5    0       +10.3 none      0     349,888  credits east, slices' clocks at the mean
R13   d9947ab  attn_slice    sign-off  +22.2    0       +10.1 none      0     27,679   SIGNOFF PASS, 28 checks (s14)
R13   d9947ab  yorkton_attn  sign-off  +28.2    0       +9.9  none      0     349,888  SIGNOFF PASS, 29 checks (s15)
R13   d9947ab  attn_slice    release   +22.2    0       +10.1 none      0     27,679   FAIL on mutants alone, 24 of 30 (s16)
R13   d9947ab  yorkton_attn  release   +28.2    0       +9.9  none      0     349,888  FAIL on levels alone, 29 pass (s17)
R14   6ee866e  attn_slice    sign-off  +22.2    0       +10.1 none      0     27,679   one make signoff, PASS, 28 checks (s18)
R14   6ee866e  yorkton_attn  sign-off  +28.2    0       +9.9  none      0     349,888  one make signoff, PASS, 29 checks (s19)
R14   6ee866e  attn_slice    release   +22.2    0       +10.1 none      0     27,679   FAIL on mutants alone, 24 of 30 (s20)
R15   7c37e9d  attn_slice    sign-off  +22.2    0       +10.1 none      0     27,679   slice bench as own bench, PASS (s21)
R15   7c37e9d  attn_slice    release   +22.2    0       +10.1 none      0     27,679   SIGNOFF PASS, 26 of 30 mutants (s23)
R16   ebb7730  attn_slice    sign-off  +22.2    0       +10.1 none      0     27,679   top's workload at the ports, PASS (s24)
R16   ebb7730  yorkton_attn  sign-off  +28.2    0       +9.9  none      0     349,888  406.3 mW, PASS, 29 checks (s25)
R16   ebb7730  attn_slice    release   +22.2    0       +10.1 none      0     27,679   SIGNOFF PASS, 29 checks (s26)
R16   ebb7730  yorkton_attn  release   +28.2    0       +9.9  none      0     349,888  SIGNOFF PASS, 30 checks (s27)
R17   0c20b50  yorkton_attn  route     +34.1    0       +9.6  none      0     349,888  shift mode times both resets, hold
R17   0c20b50  yorkton_attn  grt       -59.3    -5,806  +10.0 none      n/a   349,888  grt without the last pass: stopped
R17   0c20b50  attn_slice    sign-off  +22.2    0       +10.1 none      0     27,679   same layout as R16, PASS (s28)
R17   0c20b50  yorkton_attn  sign-off  +46.2    0       +9.9  none      0     349,888  new top layout, PASS, 29 checks (s29)
===== ======== ============= ========= ======== ======= ===== ========= ===== ======== ======================================
