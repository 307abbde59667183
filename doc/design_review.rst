Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below has its failing case, its severity, the fix
that is now part of the specification, and the testbench run (``+test=``)
or layout run that covers it. Runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one clock gate per read-modify-write pipeline enabled by the
       sample valid, the last two samples of a line or frame are never
       written, or the next frame writes back counts read before the clear.
     - high
     - Every statistics stage has its own valid bit on the free clock and
       its own gate enable. Memory enables only for a valid stage. Drained
       means every stage valid is low.
     - ``hazards``: back-to-back and distance-two hits at the end of a
       line and of a frame, then blanking, tables against the model.
   * - 2
     - The memory read path has +0.015 ns before clock OCV and -0.04 ns
       after it, on 224 endpoints with no logic to remove.
     - high
     - Capture flops within 30 um of the macro pins, their clock at least
       400 ps after the macro clock, built by script after the tree.
     - Slow-corner timing of the read paths at placement (lead modeled),
       after the tree and at sign-off, and ``make clock-report``, which
       measures the lead of each memory on the routed layout and fails
       under 400 ps at the slow corner (runs 007 and 008).
   * - 3
     - 2 - e before a 16x16 product, and min(1, x) after one, exceed the
       logic time of a stage.
     - high
     - Both get stages of their own, so LATENCY is 16.
     - Placed timing at the slow corner with scan, gates, OCV and
       uncertainty, within 5% of the period.
   * - 4
     - After an overrun the swept memories are analyzed with a sample count
       of 0, and a black frame gives a level sum of zero.
     - high
     - Only a sampled frame that closed normally is analyzed. A level is
       the upper edge of its bin, so no level is zero.
     - ``frames``: a black frame and the frame after an overrun.
   * - 5
     - A dropped tlast merges two frames into one histogram, and
       ACTIVE_LINES above the frame height stops the tables for good.
     - high
     - The line count restarts at every start of frame. A frame closed by
       a start of frame is a counted length error, cleared and not
       analyzed.
     - ``frames``: dropped tlast, short frame, extra start of frame,
       ACTIVE_LINES above the height and zero.
   * - 6
     - presetn asserted just before the core's capture edge gives the core
       a mix of old and default configuration bits.
     - high
     - The core captures from a commit set that presetn does not reset.
       Pending is the request OR the synchronized acknowledge. The status
       holding register has no reset.
     - ``reset_sweep``: each reset alone and both, at minimum length, in
       every cycle of a configuration and a status transfer.
   * - 7
     - Every line starts at lane 0, so only a quarter of the columns are
       sampled.
     - medium
     - The sampled lane is (beat count + line count) mod LANES.
     - ``columns``: 1-pixel vertical lines at each phase mod 16.
   * - 8
     - Six fields at bin 511 round to a duration sum of 65538.
     - medium
     - Each duration rounds half up and saturates. The excess over 65535 is
       taken from the longest field.
     - ``saturation``: six saturated fields and filter cases with halves.
   * - 9
     - Pending read from the last snapshot reads 0 after a commit, so the
       next configuration write is lost.
     - medium
     - Pending is read live from the pclk side of the handshake.
     - ``registers``: commit, read status at once, write during and after
       pending.
   * - 10
     - The outline is sized before scan, so the lane bands start near 70 to
       75% and end near 87%.
     - medium
     - The outline comes from the cell area with scan flops in. Trial
       placement measures utilization per region.
     - Utilization per region of the trial placement, in ``runs/``.
   * - 11
     - The cell ceiling of 210,000 passes a netlist that this machine cannot
       sign off, and counting buffers could pick the wrong LANES.
     - medium
     - LANES is chosen on logic cells, buffers and ties aside, to come
       nearest 105,000.
     - The first synthesis' cell count per LANES value, in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A table finished after the next start of frame is swapped in at the
       next horizontal blanking, so one frame sees two tables.
     - high
     - A table is swapped only in vertical blanking (no frame open) with
       every lane empty. A late table waits for the next vertical blanking.
     - ``frames``: a table finished after the next start of frame.
   * - 13
     - After a core reset the lanes use the reset table while the formatter
       keeps the last table it captured.
     - high
     - tbl_valid pulses with the reset table after every release of the
       core reset, before any drive can leave.
     - ``core_reset``: tbl_valid and the reset table after the reset.
   * - 14
     - The core's configuration after a core reset is undefined.
     - medium
     - A core reset restores the register defaults in the core and in every
       lane's copy. Software commits again.
     - ``core_reset``: drives with the default matrix while APB reads the
       old values.
   * - 15
     - With unequal filter constants, taking the excess from one field
       underflows it (R at -38,043).
     - high
     - The filtered durations are scaled down together when their sum
       exceeds 65535. The longest-field rule takes only the rounding excess.
     - ``saturation``: rise 1.0 and fall 1/8 from thirds of R, G, B to
       quarters of C, M, Y, W.
   * - 16
     - With three lanes, 1280 beats a line and counts that restart only at a
       start of frame sample the same third of the columns on every line.
     - medium
     - The beat count restarts at every line. The line count runs through
       the frame.
     - ``columns``, which runs at the chosen LANES of 3 with lines of 16
       beats (not a multiple of 3) and full lines of 1280 beats.
   * - 17
     - Status is captured only at table swaps, so error counts never change
       while every frame has the error, and read random after power-up.
     - medium
     - A snapshot is taken at every frame close and after every core reset.
       The pclk side reads zero until its first snapshot.
     - ``frames`` and ``core_reset``: counts read over APB.

Review of the layout and the flow
---------------------------------

The landed layout, its flow and its documents were read against the
requirements once the block had passed every check but the throughput
goal.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The interface document gives its widths for four lanes and the
       specification counts a frame's samples at four lanes, while the block
       is built at three: a 108-bit pixel input and 252 bits of field
       drives. The scan shift testbench also drove four-lane widths.
     - medium
     - The documents describe the block as built, with the widths at
       ``LANES`` = 3 beside the parameter, 2,764,800 samples a frame, and
       the scan shift testbench at the built widths.
     - The LEF abstract's pins (108 ``s_axis_tdata`` and 252
       ``m_axis_tdata`` bits) against the interface document, and ``make
       scan-shift`` on the final netlist.
   * - 19
     - ``make signoff`` leaves out the four-state check and the floorplan
       and scan target check, so it can report a pass that CI would refuse.
     - medium
     - ``make signoff`` runs every own check, the whole sign-off run and the
       checks that read its results, goes on after a failure and fails
       unless every check passes and the verdict is ``SIGNOFF PASS``.
     - Run 015, whose ``make signoff`` ran every own check and the whole
       sign-off (``runs/015-closure.rst``).
   * - 20
     - The own checks' failing cases are make targets that nothing runs,
       and the four-state check and the scan shift have no failing case at
       all.
     - medium
     - Each failing case is a fault of the sign-off configuration, planted
       in a copy of the build: a feed point off its crossing, a lane
       register out of its slice, a delayed memory clock, a cut scan chain
       and a table valid without reset. The two checks that read the whole
       run's results are planted by ``make signoff`` after the run, in
       copies of those results: supply currents over their limit and a
       Liberty view without a pin, since the fault copies do not carry the
       results of the run going on (run 016).
     - The sign-off's faults check in every whole run and in CI, and
       ``make current-density-fails`` and ``make view-readback-fails`` in
       ``make signoff`` (runs 015 to 017).
   * - 21
     - Hold is thin at the fast corner: 40 ps in shift mode on the removal
       of ``core_rst_n`` at its synchronizer, and 79 ps in functional mode
       into a memory address.
     - low
     - No layout change, since neither report shows a fault. The removal
       margin rests on the tester's reset release at zero input delay and
       does not survive the chip's boundary variation, so the integration
       notes require the resets to change in test mode only with the clocks
       stopped. The functional margin is inside the block and is set by the
       memory's hold time.
     - The sign-off's slack check, both modes and every corner, and the
       paths read in ``runs/015-closure.rst``.
   * - 22
     - Three mutants survive on an argument: the duration floor of 10 and
       the held filter operands.
     - low
     - A formal proof on the RTL proves the divider and the analysis up to
       the filter (every filtered duration is at least 21 or its previous
       value), but not the scaling and trim, so the floor itself is not
       proved and the three mutants stay listed. The design and the draw are
       unchanged.
     - ``make floor-proof``, which fails at its floor task, and ``make
       floor-proof-fails`` (``runs/014-duration-floor-proof.rst``).
