Yorkton-ATTN design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each looking for one kind of failure: ordinary
operation, limits, errors and mode changes, and budgets. They worked concrete
cases through the plan and reported faults with a failing case. A second
reading of the plan added cases C1 to C4. The table keeps each finding, its
fix, and the testbench run or flow run that covers it. Run names are those of
the top-level testbench (*Yorkton-ATTN testbench*, in the README) and of the
run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fill and compute took turns, so back-to-back jobs at L = 1,024 and
       W = 16 took about 8,300 cycles each against the goal of 4,200.
     - high
     - Fill runs ahead of compute on its own 256-bit fill bus, bank writes
       use idle macro cycles through a write buffer, each lane has a second
       query register and an output buffer, and START queues jobs.
     - ``workload`` (``FIGURE attention_cycles``); ``stalls`` (writes and
       reads of one bank in the same cycles)
   * - R2
     - A partial last tile could not deliver its checksums. At L = 1,000
       tile 7 has 13 positions, whose visits carry 1,664 of the 1,952
       checksum bits. At L = 1 and 7 some tiles are empty and hold stale
       sums.
     - high
     - The scheduler runs whole tile groups, the generator closes partial
       tiles and writes zero sums for empty ones, and a tile with no valid
       position is not checked.
     - ``lengths`` (L = 1, 7, 8, 9, 15, 17, 127, 129, 1,000, 1,024, no flag)
   * - R3
     - Invalid positions fed unwritten words into the arithmetic. After
       reset, steps 1,020 to 1,023 of a job with L = 1,020 read X, and
       0 x X turned all outputs X.
     - medium
     - An invalid position holds m, l, o and c and is left out of the tile's
       score sum. The lane loads no unknown data into its state.
     - ``lengths`` in four-state simulation from reset; gate-level runs from
       random memory contents (sign-off gatesim)
   * - R4
     - The output check was cumulative. A flipped value bit at position 5
       stayed in both running sums, so groups 1 to 7 were flagged too.
     - high
     - c is loaded with the sum over dimensions of o after each output
       check. Output flags are per lane and group, score flags per lane,
       bank and group.
     - ``inject``: one value bit flags exactly one group, one key bit exactly
       one tile
   * - R5
     - The platform's SRAM models OR write data into the stored word, so the
       first job reads X and a second job reads 0x78 for a key written as
       0x40.
     - high
     - Own behavioural models of both macros (plain write, X on a disabled
       read), named as the sign-off macro models.
     - ``stalls`` (two jobs in a row with different data) on RTL and both
       netlists
   * - R6
     - A core reset during a START handshake cleared the acknowledge but left
       the request high, so START ran again after the reset.
     - medium
     - Each reset clears both halves of the handshake through its own
       synchronizer in the other domain; the outcome of an interrupted access
       is specified.
     - ``reset_core``, ``reset_reg``: each reset in every cycle of a transfer,
       then an access in the first cycle after the reset
   * - R7
     - Synchronously reset handshake outputs stayed high for a cycle into
       reset, so ``fill_ready`` accepted a beat that the cleared fill path
       lost.
     - medium
     - ``fill_ready``, ``res_valid`` and ``reg_ack`` are gated by the
       asynchronously asserted reset.
     - reset runs with random offsets in mid-traffic and a bench assertion
       that no transfer completes while its domain is in reset
   * - R8
     - A false path on ``scan_in`` in ``func`` removed the bound that the
       constraint check requires, since the ASAP7 scan flop checks its scan
       input whatever its enable.
     - medium
     - ``scan_in`` and ``scan_out`` keep ``set_max_delay
       -ignore_clock_latency`` with ``set_false_path -hold`` in ``func``, with
       reasons.
     - early sign-off run of both levels in CI
   * - R9
     - Result backpressure outran a two-entry skid buffer, since about five
       beats arrive after ``res_ready`` falls.
     - medium
     - A 16-entry collection FIFO with pulls counted against its free space.
     - ``stalls``: ``res_ready`` dropped in every beat position of a job
   * - R10
     - The spine was full: about 2,790 wires at the die centre on 3,062 raw
       M4 and M6 tracks in 84 um.
     - high
     - Spine height from the complete wire count at no more than 70% of the
       tracks net of straps, about 120 um, with 40 um bands beside the
       keep-out, and no slice port group facing the keep-out.
     - global-route congestion of the top at trial placement (runs/)
   * - R11
     - The slice was sized from synthesized cells, so scan, the clock tree,
       repair and the hold buffers at the SRAM inputs pushed it to 65 to 69%.
     - high
     - The slice is sized from its expected placed area.
     - floorplan check of placed utilization
   * - R12
     - W could be chosen on a mix of synthesized and placed counts.
     - medium
     - W is chosen on placed counts from the first trial placement.
     - cell count table of the first synthesis and placement (runs/)
   * - R13
     - The IR split left the top no margin with bumps read as single points.
     - medium
     - 0.5% for the slice and 2.5% for the top, with each bump fed along the
       M9 straps under it.
     - sign-off power and ir checks at both levels
   * - R14
     - A single job takes about 4,160 cycles, not 4,100.
     - low
     - The throughput figure is the steady-state cycles per job in a
       sustained run, which the fill stream sets at 4,112.
     - ``workload``
   * - C1
     - Back-to-back jobs of 128 positions or fewer mapped to the same bank
       entries, so job B's first position overwrote job A's while A was
       still reading it.
     - high
     - Each job starts in the tile-group slot after the previous job's last
       one, modulo eight, and error-injection positions are job-relative.
     - ``stalls`` (short jobs back to back)
   * - C2
     - A long result stall let the next job overwrite unsent outputs in the
       lanes' single output buffers.
     - high
     - The scheduler holds a job's last tile group until every lane's output
       buffer is empty and no normalization step is on its way.
     - ``stalls`` (long ``res_ready`` stall with the next job queued)
   * - C3
     - A register-port reset alone could clear handshake data that the core
       was capturing, so a job register could store a mix of old and new
       bits.
     - medium
     - The handshake's data registers have no reset; only the request and
       acknowledge are reset, and new data is loaded only once the core's
       acknowledge is seen low.
     - ``reset_reg`` (writes whose halves differ, reset in every cycle of the
       transfer)
   * - C4
     - With fill at most one tile group ahead, each group waited about 26
       cycles for the last bank's checksum write-out, about 4,304 cycles a
       job.
     - medium
     - Fill may run two tile groups ahead, and a job's query beats are taken
       only after the lanes have moved the previous query out of their second
       register.
     - ``workload`` (``FIGURE attention_cycles``)
