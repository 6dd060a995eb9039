Mutant survivors at both levels
===============================

The recorded sign-off runs left five surviving mutants at each level (tile
28 of 30 and 17 of 20 in control logic, trunk 27 of 30 and 18 of 20). The
trunk's five all lie in the tile's RTL. Each was traced from its change to
the tile's ports, and none of the ten can reach them: every one alters a
register only in cycles in which nothing downstream reads it. They are
equivalent at the ports, so no check or case in the testbench can catch
them, and the benches are unchanged. They stay listed as survivors, and both
bars are met with them.

The mutants check left their proofs undecided after its time limit, and its
rule for RAMs did not set them aside either, so they count as survivors
rather than as equivalent. Tile
mutant 25 is of the kind that its rule for RAMs covers (extra reads that no
output uses). Tile mutants 99 and 109 break assertions of the RTL: the
skip add's check that the output register is complete ``SKIP_LATENCY``
cycles after conv2 closes, and the skip FIFO's check that its write and read
parts never meet at the gap. The mutants check reads the RTL without
assertions, so these do not count. Mutant 99 also leaves no margin: its first
rewrite of the output register lands on the very edge at which the output
stage takes the pixel.

Every bench run of both levels was repeated with and without each mutant,
and the tile's or the trunk's outputs were compared in every cycle, valid or
not (``tin_ready``, ``tout_*`` and ``sts_idle``, or ``fin_ready`` and
``fout_*``). They never differed, with the tile's ``stalls`` and ``resets``
runs repeated over 30 and 20 seeds. A random-traffic comparison of the tile,
which is not part of the repository, gave the same result over 300 seeds:
random weights and parameters, frames of 3 to 10 by 2 to 6 pixels back to back
or apart, stalls on both streams, reconfiguration between frames and tile
resets at random points. With its first seed it told 42 of the 45 caught tile
mutants apart from the design. The trunk's five were made by hand in a copy of
the tile's RTL and compared in the same way (the tile bench's 21 runs and the
300 seeds). No formal proof of the project backs these verdicts.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no run sees it
     - New check
     - Caught
   * - tile 25
     - skip FIFO: ``read`` stuck at 1 in ``read && read_ptr[0]``
       (``east_ce``)
     - The east skip bank is also read, at a stale address, in every cycle in
       which the read pointer is odd. Its read register is used only in the
       four cycles after a real east read, and that read moves the pointer to
       an even word, so no extra read falls among them. The offset changes
       only while the tile is idle.
     - none, equivalent
     - no
   * - tile 29
     - conv1 row buffer: ``rst_n`` stuck at 0 in ``!rst_n`` (read data gate
       always open)
     - The row buffer's read register loads in every cycle. The read data
       reaches it at the end of a tap's third cycle, and the tap register
       takes it at the end of the fourth, at the same edge at which the open
       gate reloads it with unknown data, which never reaches the tap. A
       masked tap is zeroed, so stale data is never used.
     - none, equivalent
     - no
   * - tile 93
     - skip FIFO: ``capture_q`` stuck at 1 as the condition of
       ``xfer_bank_q``
     - ``xfer_bank_q`` follows ``capture_bank_q`` in every cycle.
       ``capture_bank_q`` changes only two cycles after a read and then
       holds, so the bank that the transfer uses is the same.
     - none, equivalent
     - no
   * - tile 99
     - skip add: ``select_run_q`` stuck at 1
     - The group steps run on after group 3, so the output register is
       rewritten from edge 7 after the close with sums of the next slot. The
       output stage takes the pixel at edge 7 from the value before it, and
       its registers load only on a push.
     - none, equivalent
     - no
   * - tile 109
     - skip FIFO: ``capture_q`` stuck at 1 in ``else if (capture_q)``
       (``xfer_q``)
     - The transfer of the bank 0 skip pixel never stops. The skip parts are
       reloaded every four cycles with the same word, and with the input
       pixel while the next slot sends it east (its cycles 10 to 13). The
       skip add has already taken its skip bytes in that slot's cycles 5 to
       8, and the slot's own read at cycle 19 refills the parts long before
       they are used again.
     - none, equivalent
     - no
   * - trunk 3
     - tile 0, conv2 row buffer: clock inverted at the read data gate's
       ``CLK``
     - The read register loads at the falling edge in the middle of the
       capture cycle instead of at its end, from the same read data. The tap
       register takes it a cycle later, so the value is the same in the
       zero-delay simulation that the mutants check runs.
     - none, equivalent
     - no
   * - trunk 21
     - tile 1, skip add: bit 1 of the constant 0 in ``select_valid ?
       select_step + 1 : 0``
     - ``select_step_q`` idles at 2 instead of 0. Every use of the step
       carries its valid bit, and a close sets the step to 0 through
       ``closing``, so the idle value is never used.
     - none, equivalent
     - no
   * - trunk 26
     - tile 2, sequencer: ``!act1`` stuck at 0 in ``c1_delay_mask``
     - Conv1's delay-line taps are no longer zeroed in slots in which conv1
       closes no output of the frame (before input pixel (1, 1), after its
       last line). Those results go to conv2's delay line and row buffer as
       positions outside the frame, and conv2 masks every tap outside its
       frame, so they never reach an output.
     - none, equivalent
     - no
   * - trunk 109
     - tile 5, conv1: ``rst_n`` stuck at 1 as the reset condition of
       ``slot_cycle``
     - The slot counter keeps its value through a reset. ``slot_run`` is
       still cleared, nothing in the convolution acts while it is low, and
       the next slot start loads 1.
     - none, equivalent
     - no
   * - trunk 110
     - tile 6, conv2 row buffer: ``rst_n`` inverted in ``!rst_n`` (read data
       gate open outside reset)
     - As tile 29: the read register loads in every cycle outside reset, and
       the tap register has taken the read data by the time it is
       overwritten.
     - none, equivalent
     - no

The check was run again on the unchanged benches at commit e4996c6, each into its own folder,
with the same draw and verdicts as before:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (recorded run)
     - After
     - Survivors
   * - tile
     - 28 of 30 (93.3%), 17 of 20 (85%)
     - 28 of 30 (93.3%), 17 of 20 (85%)
     - 25, 29, 93, 99, 109
   * - trunk
     - 27 of 30 (90%), 18 of 20 (90%), one proved equivalent
     - 27 of 30 (90%), 18 of 20 (90%), one proved equivalent
     - 3, 21, 26, 109, 110

::

   signoff run signoff/tile.toml --only lock,design,bench,mutants -j 4 --out OUT
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        11 of 11 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 202 s
   SIGNOFF PARTIAL tile (not signed off): 4 passed; not run: coverage, ...

::

   signoff run signoff/trunk.toml --only lock,design,bench,mutants -j 4 --out OUT
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        14 of 14 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 806 s
   SIGNOFF PARTIAL trunk (not signed off): 4 passed; not run: coverage, ...

Coverage was run again on its own at both levels (``--only coverage -j 4``,
each into its own folder) and passes
as before: the tile 100% of lines and 99.6% of branches, the trunk 99.1% and
98.7%. Bench and mutant times did not grow, since the benches are
unchanged.

Checks of internal state
------------------------

Every survivor changes state that the ports never show, so checks of that
state were tried in a working copy of the benches. The mutants check simulates
each mutant on a flattened netlist in which only the SRAM model
``fakeram_256x128`` and the clock-gate cell ``ICGx1_ASAP7_75t_L`` keep their
module names and instance paths. The checks were therefore bound with ``bind``
to those two cell types. They paused from a reset until two cycles after
``rst_n`` of ``npu_tile`` rose, or 24 cycles after ``core_rst_n`` of
``npu_trunk`` rose (the ports' bound in the Interface chapter, section
Resets). Three more checks were bound to ``npu_tile_seq``, ``npu_conv`` and
``npu_skip_add``, which exist only in the RTL benches.

Sign-off's design check refuses a bench that reaches inside the design, and a
``bind`` counts as such, so none of these checks is in the repository and the
benches stay unchanged:

::

   signoff run signoff/tile.toml -j 3 --only lock,design,bench --out OUT
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  design       13 of 14 items passed, 8 s
           fail bench/inside: 6 places where the bench reaches inside the design:
           tb/npu_tile_checks.sv:297 bind npu_tile, tb/npu_tile_checks.sv:298 bind
           fakeram_256x128, tb/npu_tile_checks.sv:299 bind ICGx1_ASAP7_75t_L, ...
   PASS  bench        11 of 11 items passed, 51 s

With the checks the mutants check caught 30 of 30 and 19 of 20 at the tile,
and 28 of 30 and 19 of 20 at the trunk with the same mutant proved equivalent
(``--only mutants -j 3``, 134 s and 940 s). Run one after another without a
mutant, the trunk's ten bench runs took 46 s with the checks against 20 s
without them, over the 40 s that the bench may take, so the gate checks would
also have to be made cheaper. The tile's eight took 8.2 s against 6.2 s. Each
check that caught a mutant failed in that mutant's own run, and the three RTL
checks failed in the tile bench on a copy of the RTL with the change made by
hand (``test=workload``, and ``test=resets`` for the slot counter).

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Check tried
     - Caught with it
     - Reason if not
   * - tile 25
     - a row-buffer or skip macro is never enabled in two consecutive cycles
     - yes
     -
   * - tile 29
     - a read register's clock gate opens only at the edge after a read of
       its macro
     - yes
     -
   * - tile 93
     - none
     - no
     - ``xfer_bank_q`` differs only after a tile reset that falls between a
       skip read and its capture two cycles later, which no run applies, and
       no cell pin shows it
   * - tile 99
     - each group of the output register loads at most once a slot
     - yes
     -
   * - tile 109
     - the transfer across the gap lasts at most four cycles, and each part
       register beside bank 1 loads in no two consecutive cycles
     - yes
     -
   * - trunk 3
     - the clock pin of a read register's gate rises with ``core_clk``,
       judged at each falling edge
     - yes
     -
   * - trunk 21
     - the skip add's step counter is 0 while idle (RTL only)
     - no
     - the counter has no name in the flattened netlist, and no macro or
       gate pin shows it
   * - trunk 26
     - conv1 and conv2 read every tap as zero in a slot in which they close
       no output (RTL only)
     - no
     - as trunk 21, the masks reach only data registers
   * - trunk 109
     - the slot counter is cleared in the first cycle after a reset (RTL only)
     - no
     - as trunk 21
   * - trunk 110
     - as tile 29
     - yes
     -

The figures of record stay those of the unchanged benches. The mutants check
was run on them once more, with the same draw and verdicts as in the table
above:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/tile.toml -j 3 --only lock,design,bench --out OUT``
     - PASS, bench 11 of 11 in 53 s, ``bench_cycles`` 94,289
   * - ``signoff run signoff/trunk.toml -j 3 --only lock,design,bench --out OUT``
     - PASS, bench 14 of 14 in 47 s, ``bench_cycles`` 157,447
   * - ``signoff run signoff/tile.toml -j 3 --only mutants --out OUT``
     - PASS in 175 s, 28 of 30 and 17 of 20
   * - ``signoff run signoff/trunk.toml -j 2 --only mutants --out OUT``
     - PASS in 1,108 s, 27 of 30 and 18 of 20, one proved equivalent

Trunk after the reset change
----------------------------

The change of the AXI slices' and the parser's ``ready`` (runs/reset-ready.rst)
changes the trunk's netlist, so the mutants check draws a different set there.
``signoff run signoff/trunk.toml -j 5 --only lock,design,bench,mutants,coverage``
on the changed RTL and bench passes with 27 of 30 and 19 of 20 in control
logic, one proved equivalent. Four survive: trunk 3, 21 and 26 of the table
above, and trunk 110, which is now the change that the table lists as trunk
109 (``rst_n`` stuck at 1 as the reset condition of ``slot_cycle``), drawn
in tile 5 instead. The tile's draw is unchanged (28 of 30 and 17 of 20).

Slot start with one result in the output stage
----------------------------------------------

A fault outside the check's draw passed every bench run of both levels. In
the tile's sequencer, ``room <= committed <= 3'd1`` was changed to ``room <=
committed <= 3'd0``. A tile then starts a slot only while its output stage is
empty and no result is in flight. The running slot's own result counts as
in flight until it reaches the output stage, so every slot waits for the one
before it to leave the tile. No output word changes and no watchdog is
reached. Only the spacing of the output pixels grows, from 288 to 305 cycles
at 8 lanes. The workload runs printed that figure and never judged it. The
specification's goal of at most 288 cycles is judged on the figure of a
sign-off run, while the mutants check reads only whether a run passes.

The workload run of each bench now fails when the mean spacing of the
output pixels inside a frame exceeds one slot. Its input comes at full rate,
so the Tile timing section of the interface chapter (in steady state a tile
takes and emits one pixel per slot) fixes the spacing at exactly one slot.
Each bench was run through ``signoff run --only design,bench`` on the RTL as
committed and on a copy of the checkout with the one-line change:

.. list-table::
   :header-rows: 1

   * - Level
     - RTL as committed
     - With the change
   * - tile
     - bench 11 of 11, ``pixel_cycles`` 288
     - ``test=workload`` fails: pixels 305.00 cycles apart on average, a
       slot is 288 cycles
   * - trunk
     - bench 15 of 15, ``pixel_cycles`` 288
     - ``test=workload`` fails: pixels 305.00 cycles apart on average, a
       slot is 288 cycles

Before the new check the copy with the change passed the trunk bench 15 of
15, with ``bench_pixel_cycles`` 305 against 288.

The checks that CI runs were run again on the changed benches at commit
9dc12e0 (``make bench-tile``, ``make bench-trunk``, 6 jobs each). The draw,
its verdicts and coverage are those of the table above:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants
     - Coverage
     - Survivors
   * - tile
     - 11 of 11 in 84 s
     - 28 of 30, 17 of 20 in control logic, in 267 s
     - 100% of lines, 99.6% of branches
     - 25, 29, 93, 99, 109
   * - trunk
     - 15 of 15 in 108 s (runs 48 s in all)
     - 27 of 30, 19 of 20 in control logic with one proved equivalent, in
       819 s
     - 99.1% of lines, 98.7% of branches
     - 3, 21, 26, 110
