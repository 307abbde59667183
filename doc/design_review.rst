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
       Pending is the request or the return phase until the core's
       withdrawal is seen, and a core reset seen in the return phase raises
       the request again. The core answers with two bits (taken,
       withdrawn), which a core reset after a completed transfer clears at
       once. The pclk side takes the acknowledge only while its request is
       up, so no sample of that reset raises pending. The status holding
       register has no reset.
     - ``reset_sweep``: each reset alone and both, at minimum length, in
       every cycle of a configuration and a status transfer, with a STATUS
       read on the second pclk edge after each core reset of a
       configuration transfer, and a core reset alone at every core clock
       offset of a commit transfer at five clock pairs. ``make
       handshake-check``: the unit with each synchronized bit on its own
       delay of up to 7.5 ns, resolving at random near the edge, under
       random commits and resets.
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

Review of the release and the four-lane derivative
--------------------------------------------------

Release 1.0, its views and its flow were read again before the four-lane
derivative was built from the same files. Findings 23 to 27 were fixed in
the files that both designs share. Findings 28 to 32 came up while the
derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Every ``scan_in`` is clocked from ``core_clk``, while chain 11
       starts on a ``pclk`` register, so the functional Liberty view times
       ``scan_in[11]`` against ``core_clk`` and the read-back gave
       -1.509 ns at the slow corner (run 017).
     - medium
     - Each scan input is timed on the clock of its chain's first flop,
       traced through buffers and inverters, as each scan output is on its
       last flop's. A stitched input that reaches more than one pin or no
       clocked register stops the SDC.
     - ``make view-readback`` in both designs, with no negative slack on a
       test port, and ``make scan-clock-fails`` (runs 018, 020 and 021).
   * - 24
     - The Liberty views are written in functional mode only, and the
       chip's scan timing needs shift mode.
     - medium
     - ``make views`` writes a model for each mode and corner, each in a
       session of its own, and the read-back reads each one back in its
       mode against the sign-off's timing of that mode.
     - ``make view-readback`` at both corners in both modes, for both
       designs, and ``make view-readback-fails`` (runs 018, 020 and 021).
   * - 25
     - The shift-mode removal margin of ``core_rst_n`` at its synchronizer
       is 40 ps at the fast corner and rests on a rule for the test
       program. The flow repairs hold in functional mode only.
     - medium
     - ``make eco`` repairs hold on the routed database in both modes at
       the fast corner to the flow's margin of 0.1 ns, with setup held at
       the slow corner, and routes the touched nets again.
     - The sign-off's slack check in the whole runs 020 and 021, and
       ``make eco-fails`` (run 019). The removal margins are 0.149 and
       0.143 ns in the release and 0.164 and 0.176 ns in the derivative.
       The derivative keeps three endpoints at 0.095 to 0.099 ns at the
       sign-off, where the flow's extraction reads 0.129 ns or more, so
       its margin of 0.1 ns is met in the flow only.
   * - 26
     - The README gives 65.72% utilization over the free area at the
       floorplan, while ``make check-targets`` prints 65.14% on the same
       layout.
     - low
     - The README gives the measured figure and says what each one counts.
       65.72% was the outline's estimate from an earlier synthesis, with
       each flop counted as its scan twin. ``make check-targets`` measures
       the placed instances of the floorplan over the core less the halos.
     - ``make check-targets`` in both designs (runs 020 and 021).
   * - 27
     - The planted faults' patches and scripts stand in ``tb/faults``,
       while the project keeps its own test inputs in ``tests/cases``.
     - low
     - They moved to ``tests/cases``, with the configuration's fault
       entries.
     - The sign-off's faults check in both designs.
   * - 28
     - The floorplan and scan target check reads the flow's settings from
       one file and ignores included ones, so on the derivative's settings
       it saw no halo and no scan chain count.
     - medium
     - The check reads the settings as make does, following includes,
       with ``?=`` applied only where nothing was set.
     - ``make check-targets DESIGN=ellsworth_cfa_x4``.
   * - 29
     - At the release's placement density of 0.64 the derivative's two
       middle lane bands start at 70.3 and 70.5%.
     - medium
     - The derivative places at 0.63, just above the placer's feasible
       minimum of 0.623, which spreads the bands to 69.0 to 69.9%.
     - ``make regions DESIGN=ellsworth_cfa_x4`` (run 021).
   * - 30
     - At four lanes a phase of the 16 column pixels fixes the lane, so the
       locked column test reaches three lanes only, and its threshold
       catches a lost sample but not an extra one.
     - medium
     - The derived bench adds six frames of four 960-beat lines that hold
       every phase to its exact count from both sides. A rotation that
       still samples every column once but in another order passes these
       frames and is caught by the random and workload runs.
     - ``columns`` of the derived bench, which fails on a rotation that
       drops the line term after beat 480.
   * - 31
     - The simulator accepts the scan shift bench's three-lane widths on
       the four-lane top without a warning.
     - low
     - The derivation substitutes the widths with counted matches, so a
       change in the locked bench stops it.
     - ``make derived``, which fails on a stale derived file.
   * - 32
     - The pin script's comment places the stream controls between the two
       middle lane bands, which holds at four lanes only.
     - low
     - None in the layout: at three lanes they sit between lanes 0 and 1,
       as the integration notes give. The comment stands for now, because
       the script is an input of both floorplans and the runs above were
       made with it.
     - The pin tables of the integration notes.

Review of release 1.1
---------------------

The layouts of both designs, their ECO stage, their pictures and the
README were read again before both designs were released from one commit.
Finding 38 came up in the record runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - Three endpoints of the derivative stand at 0.095 to 0.099 ns of
       hold at the sign-off's fast corner, under the ECO's 0.1 ns margin,
       where the flow read 0.129 ns or more after the ECO. On
       ``gen_lane[0].u_lane.busy_q`` to ``cap_copy[63]`` the flow read
       0.143 ns and the sign-off 0.095 ns.
     - medium
     - The platform's wire values, which the flow reads for its estimates,
       leave Via1 to Via4 at 0.002 ohm a cut against the technology LEF's
       20 ohm, and the flow extracted with them. The capture clock of that
       path crosses more vias than its launch. The flow now extracts with
       the LEF's cut resistances, as the sign-off does, which reads
       0.090 ns there. What remains reads up to 26 ps (release) and 30 ps
       (derivative) more hold on endpoints under 0.2 ns, mostly memory
       inputs, and the ECO's allowance is set from that gap in each
       design's flow settings, 30 and 35 ps. Its cause, found after the
       record runs, is that the sign-off scales each corner's capacitance
       (0.88 of the nominal at the fast corner) while the flow times every
       corner on the nominal. With that factor the flow agrees within
       about 10 ps on the released layouts. The flow does not apply it yet
       (run 024).
     - The sign-off's slack check of both designs in both modes: hold at
       the fast corner 0.108 and 0.121 ns in the release, 0.112 and
       0.130 ns in the derivative (runs 023 and 024).
   * - 34
     - The README runs to 383 lines and reads as a run log, so the status
       and the figures of each design are hard to find.
     - low
     - The README keeps the design, one picture, one table of targets with
       a column for each design, the status and the main make targets. The
       checks, their failing cases, every make target and the weaknesses
       stand in the verification document.
     - The README and the verification document at the release commit.
   * - 35
     - The layout pictures show the memories and one mass of cells, so the
       lane bands, the slice columns and the units can't be seen.
     - low
     - ``make floorplan-picture`` colors each lane and unit by instance
       query, and each unnamed gate by the unit of the cells it is wired
       to. It fails where a group's pattern matches no instance.
     - The placed pictures of both designs in run 023, and the picture
       target on a pattern that matches nothing.
   * - 36
     - The kit's extra DRC rules are left out of a release of over 10,000
       cells, and the release record of run 017 names their last run as
       run 015, whose GDS is no longer the release's.
     - medium
     - The whole sign-off runs without the release bars run the extra rules
       too (862 rules against 590). The release record gives the result and
       time of the drc check with the extra rules on each design's release
       GDS, from the record runs that made the same GDS. The density rules
       stay unrun, because the block carries no fill and the chip's fill
       covers it (integration notes, Not checked).
     - The drc check of both designs in run 023, on the GDS that the
       release runs build again (run 024).
   * - 37
     - The pin script's comment on the stream controls holds at four lanes
       only (finding 32).
     - low
     - The comment now gives the north edge of lane band lanes/2, which is
       between lanes 1 and 2 at four lanes and between lanes 0 and 1 at
       three. The pins themselves are where they were.
     - The pin tables of the integration notes, and the floorplans of
       run 023.
   * - 38
     - The planted memory clock fault swaps a clock buffer for a wider
       delay cell in place. On the derivative the cell shorts a neighbour,
       and the flow's extraction, which now reads a SPEF, refuses a layout
       with shorts, so the clock report stops with an error instead of
       printing the lost lead.
     - low
     - The fault's script legalizes the swapped cell with every other cell
       held before it routes the cell's nets again.
     - The sign-off's faults check, which failed on the derivative in
       run 023 and passed 5 of 5 on both designs after the fix (runs 023
       and 024).

Review of the table hold ECO
----------------------------

The table hold ECO's plan was read against the requirements and the
released layouts of both designs before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - With TABLE_HOLD in force and a table ready at a vertical blanking,
       a patch built from the data cones of changed registers changes only
       ``tbl_valid_q``. ``u_table.u_table_gate`` and each lane's
       ``u_gate_table`` still take the old ``table_taken``, so the table
       loads into the table in force and every lane while ``tbl_valid``
       stays low, and equivalence fails on about 660 registers.
     - high
     - The ECO points are every equivalence point whose function changed,
       clock-gate enables included. Equivalence of the base netlist with
       the patched one lists the registers without partner and the data
       points that differ, and the points whose cones reach a new register
       are found by tracing forward from it (the lane gates, the table
       gate, ``tbl_valid_q`` and ``rdata_q[0]``). The gates' enables take
       the new table load, and the engine keeps ``table_taken``.
     - The bench's ``hold`` run against the patched model at the ports,
       and the sign-off's equiv check of each ECO layout against the
       patched RTL's synthesis (runs 025 and 026).
   * - 40
     - Only chain 11 of the derivative carries ``pclk`` flops, so the two
       new ``pclk`` flops take it from 931 to 933 flops and the new core
       flop another chain to 932, a spread of 2 against the one-flop
       target.
     - high
     - The ECO stage puts each ``pclk`` flop into a chain that carries
       ``pclk`` flops and the core flop into the shortest core chain, and
       while the chains differ by more than one flop the longest gives the
       core flop at its head to the shortest. The derivative ends with four
       chains of 932 and eight of 931, the release with four of 779 and
       eight of 778.
     - The scan shift through every chain of each ECO netlist, and the
       floorplan and scan targets on each ECO layout (runs 025 and 026).
   * - 41
     - The released hold stage resized 5 cells and left resized cells free
       for legalization, and one moved (run 019). The ECO's goal allows no
       start cell to move, while holding every start cell makes a wider
       cell overlap its neighbour.
     - high
     - The ECO's repair holds every start cell (dont_touch), so it inserts
       buffers and sizes only new cells, and legalization moves new cells
       alone. The fill that no new cell covers goes back under its own name
       and place.
     - The sign-off's frozen check (placement and clock tree kept) and the
       goals of 0 cells moved and 0 resized in each ECO configuration
       (runs 025 and 026).
   * - 42
     - On parasitics scaled per corner the flow reads within about 10 ps
       of the sign-off, but the released allowance of 0.03 ns (0.035 ns on
       the derivative) sets the aim at 0.13 ns. Endpoints that the ECO does
       not touch and that signed off at 0.108 ns read under it and get
       buffers, so the cell bound can't be written before the run.
     - low
     - The ECO's timing reads one extraction with its capacitance scaled
       per corner (0.88 fast, 1.12 slow), its own allowance is 0.011 ns,
       and its repair is held to the new and changed nets. The bound is
       written from a report-only pass on the patched, unrepaired layout.
     - The run record's table of hold checks under the aim against the
       buffers inserted, and the sign-off's hold at the fast corner in
       both modes (runs 025 and 026).

Review of the power recovery plan
---------------------------------

Release 2.0's plan to bring the power on the workload to 85% of release
1.2's was read against the requirements and the released layouts of both
designs before the statistics unit was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Field 0 takes samples in bins 37, 5, 9 and 37 in consecutive
       cycles. A rule that lets a sample skip its read while any earlier
       count of its bin is held in the pipeline lets the second 37 skip
       its read, but by its write stage the near and far registers hold
       the counts of bins 9 and 5, no forwarding hit fires, and bin 37 is
       written as the count of bin 9 plus one. A write held back across a
       two-cycle line gap fails the same way.
     - high
     - A sample skips its read only when the sample one or two cycles
       ahead in its field has the same bin, a write is merged only into
       the next cycle's same-bin sample, and bin 0 is counted in a
       register of its own (specification, Memory accesses). Every other
       sample reads and writes as in release 1.2.
     - The locked testbench against the model, and the statistics unit's
       own bench, whose checker holds every read and write to the rules
       cycle by cycle, with its planted faults (a read skipped three
       cycles behind, a write merged across a gap), in CI
       (``make stats-check``, ``make stats-check-fails``).
   * - 44
     - Spares of 1% spread evenly take the fullest lane bands from 69.8%
       (69.9% in the derivative) to 70.5% (70.6%). Seven 32-bit bin-0
       counters of about 19,500 um2 in the channels take them from about
       70% to 80%, or spill 16,700 um2 into lane 0's band (69.6% to
       72.5%). Moving the derivative's lane logic out of the north-east
       corner only adds to its fullest bands.
     - high
     - The new statistics cells are kept out of the lane bands by a
       placement region over the north-east corner and the channels,
       their area was held against those regions before the RTL, the
       spares go mainly to the corner and the channels and into a lane
       band no more than its headroom, and the derivative keeps its
       released placement of the north-east corner.
     - Run 029 (area against the regions), the region report and the
       floorplan and scan target check at placement in CI and in the
       record runs (run 032: lane bands at most 69.7% and 69.9%, every
       counter cell in the corner and the channels).
   * - 45
     - With TABLE_HOLD in ``rtl/`` and ``tb/`` as locked before the fold,
       the locked bench's register run writes 0x06C as unmapped and fails.
       With the patched bench in ``tb/`` the lock check fails, and CI's
       function checks fail every landing.
     - medium
     - The patched bench and model of release 1.2 are the locked ones, and
       the RTL, bench and model of the fold landed in one commit
       (30c1c0a).
     - The lock check and the bench in CI from that commit on.
   * - 46
     - Three attempts end at a power just over the goal. The goal goes to
       the pending list, and ``make release``, which allows nothing open,
       can't give ``SIGNOFF PASS``.
     - medium
     - A goal still missed after three attempts stays pending with its
       best figure, ``make signoff`` ends in ``SIGNOFF OPEN`` on it alone,
       and the README says that release 2.0 is not signed off at its
       power goal.
     - The record runs' verdicts, ``SIGNOFF PASS`` with the goals met at
       97.6 and 99.9 mW (run 032), and the release runs' verdicts,
       ``SIGNOFF PASS`` with nothing open and the same figures (run 033).
   * - 47
     - The flow's extraction gives nets under 1 fF 23.5% more capacitance
       than the sign-off's (run 027). With the corner scaling alone the
       flow still reads up to 10.5 ps more hold, so an endpoint repaired
       to 0.100 ns signs off near 0.090 ns.
     - low
     - The flow scales both corners' capacitance as the sign-off does,
       each design's allowance becomes the residual gap on scaled
       parasitics, and the short-net gap is traced to its cause.
     - The tables of the flow's and the sign-off's worst setup and hold in
       both modes of run 031 (release 1.2's layouts) and run 032 (release
       2.0's record runs, where the flow read 4 and 6 ps more hold than the
       sign-off).


Review of the saturating counts ECO
-----------------------------------

Release 2.1's plan to make OVERRUN_COUNT and LENGTH_ERROR_COUNT stop at
0xFFFF as a metal-only ECO on release 2.0's layouts was read against the
requirements and the released layouts of both designs. The saturating
logic held in every case worked through it: the ordinary sequence, a core
reset mid-stream, two events in a row from 0xFFFE, the snapshot at
saturation, scan shift and capture, and the clock gate's enable timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - In release 2.0's placed picture (run 033) part of ``u_table`` lies
       in lane 0's band at about x 1150 to 1530 um, y 520 to 640 um, some
       800 um from the north-east corner's spares. The 32 detector inputs
       and two enables would run 0.8 mm or more on flop outputs, with no
       buffer insertion allowed.
     - medium
     - The ECO stage reads the positions of the count registers and their
       clock gates from the database, maps the logic onto the free spares
       nearest to them over every region, buffers long nets with spare
       buffers and records each new net's length and layers.
     - The run record's tables of used spares, new nets with their
       lengths and layers, and slack on the new paths, and the sign-off's
       slew, capacitance and slack on the ECO layouts (runs 034 and 035).
   * - 49
     - After a core reset ACTIVE_LINES is 2160, so back-to-back
       single-beat frames are each closed by the next start as a length
       error, which ranks before the overrun rule. OVERRUN_COUNT stops at
       1. Each pause for APB reads also lets the waiting table swap in,
       and the next start is sampled rather than counted. The traffic
       takes about 131,000 cycles, 3.6 times the workload run, which the
       netlists and the mutants would repeat.
     - medium
     - Overruns with ACTIVE_LINES committed to 1 and tlast on every beat,
       length errors with ACTIVE_LINES at 2, and the sampled frame after
       each pause expected by the bench. The run (``+test=count_saturation``)
       stays out of the bench's twelve runs: make runs it on the RTL and on
       the final netlist, and the sign-off takes it as an extra bench for
       coverage and mutants.
     - The saturation run reading 0xFFFE, 0xFFFF and the counts after
       further events, on the patched RTL and on the ECO's final netlist
       of both designs, in ``make signoff`` (runs 034 and 035), and its
       failure on release 2.0's RTL (run 034).
   * - 50
     - At the 2.1 commit the specification's Status section still says
       that all three counts wrap, and the interface's register table says
       nothing of saturation, because the plan put the text in a patched
       copy.
     - medium
     - The specification and the interface are edited in place with
       release qualifiers, with a row in the interface's conflicts table
       for an event with its count at 0xFFFF.
     - The specification's Status section and the interface's register
       notes and Conflicts table at the release commit.
   * - 51
     - A tool or kit change since release 2.0 moves one filler in make's
       rebuild of release 2.0. The ECO stage, the frozen check and
       ``cells_moved = 0`` all compare against that rebuild and pass, but
       the base layers are no longer release 2.0's masks.
     - medium
     - Before the ECO stage, make holds each rebuilt release 2.0 final DEF
       to the hash of its release run (run 033) and fails on any
       difference (``make base-release-match``).
     - The base check before every ECO stage, in CI and in the record
       and release runs (runs 034 and 035), and its failing case in the
       sign-off's faults check on a base DEF with one cell moved.
   * - 52
     - The released floorplan and scan target check fails its spare item
       (every spare input tied, every output open) on the ECO layout, and
       it runs in CI, while the plan kept ``flow/`` as released.
     - low
     - A patch of the check in ``eco/`` takes the stage's list of used
       spares, holds them connected and the unused ones to the released
       rules. It also follows the clock trees' delay cells, where the
       released check, written for the placed layout, stops on a final one.
     - The patched check on the ECO layouts in CI and in the record and
       release runs, and its failing case of an unused spare listed as used
       (runs 034 and 035).

Minor: spares, tie cells and tie nets are dont_touch, so the stage lifts
the mark only from those that it uses; ``ports`` joins the frozen table's
keep list; CI runs the release's ECO stage and both designs' eco2 function
checks, and the derivative's ECO layout is built by ``make signoff`` only,
since CI's derivative job stops at placement.
