Verification
============

Ellsworth-CFA is verified in both of its configurations, the release
``ellsworth_cfa`` and the four-lane derivative ``ellsworth_cfa_x4``, by the
same checks. The function is checked on the RTL and on the netlists, the
flow rebuilds the block from its sources to a routed GDS and hand-off
views, and the machine's ``signoff`` command judges the result. Only its
``SIGNOFF PASS`` signs a level off. The project's own checks measure what
the sign-off does not, and ``make signoff`` runs them around the whole
sign-off.

Every result is written under ``build/``, and one ``make signoff``
rebuilds it from the committed files. ``CHECK_ONLY=1`` runs an own check on
the build folder as it stands, without remaking what it reads.

Function
--------

The function is checked by the reference model against its hand-worked
cases, the testbench with its twelve runs, coverage, mutants, the
four-state check and equivalence of the synthesized and final netlists
with the RTL. The bench figures (throughput, latency and table ready) come
from the sign-off's bench check, which runs the testbench of ``tb/`` on
the RTL. The scan chains of the final netlist are checked by shifting a
pattern through each of them in simulation.

Flow
----

The flow takes the RTL to a routed GDS through these stages: synthesis,
the floorplan, scan swap and stitching (12 chains of the lengths given in
the specification under Modes, one lockup latch), slice placement, clock
trees, global route, detailed routing with no violation, the ECO (power recovery and
hold repair), filler cells and the GDS. Each stage ends with a DEF. The global route ended with no
overflow in runs 010 to 017 and in run 021, and with one track over the
reserve in runs 020 and 022, as the table of runs gives it.

The flow took under four minutes from synthesis to GDS on eight threads
(3 minutes 46 seconds in run 015, before the ECO stage joined it). It
repeats exactly from an empty build folder, and in run 022 the synthesized
netlist and the final DEF equal those of run 020.

ECO stage
~~~~~~~~~

The ECO stage works on the routed database and times both modes at the
fast and slow corners in one session. Its timing reads one extraction
with the capacitance scaled per corner as the sign-off scales it (0.88 of
the nominal at the fast corner, 1.12 at the slow one), and so do the
routed timing reports (``make final-timing``). It first sizes cells down
on paths with setup slack. Where the routed layout is under the repairs'
setup margin at the slow corner, it then repairs setup, and the cells that this
repair sizes keep their new masters. It then repairs hold, places the new cells with
every start cell held, and routes the new cells' nets. A resized cell
keeps its origin. The repairs shift the neighbours of a cell that they
size up, and every start cell is put back. A wider master that would
overlap a start cell, a macro or the row's end is legalized, and its
nets are routed again, since putting its old master back undid the hold
repair's sizing on the derivative. Cells sized
down on a path that then falls under the setup floor get their start
masters back. The stage fails on a routing violation, an antenna, hold
under the margin at the fast corner, setup under its margin at the slow
corner (unless the routed layout had less and the stage made it no
worse), or a new slew, capacitance or fanout violation.

======================  ========  ==========  ========================================
Setting                 Release   Derivative  Derived from
======================  ========  ==========  ========================================
``HOLD_SLACK_MARGIN``   0.1 ns    0.1 ns      hold into the SRAMs at the fast corner
``ECO_HOLD_ALLOWANCE``  0.011 ns  0.011 ns    the most that the flow reads over the
                                              sign-off's hold on endpoints under
                                              0.2 ns, 10.5 and 11.0 ps on release
                                              1.2's layouts
``ECO_SETUP_MARGIN``    0.05 ns   0.05 ns     the most that the flow reads over the
                                              sign-off's setup on endpoints under
                                              1 ns at the slow corner, 27.5 and
                                              11.6 ps, with 20 ps to spare
``ECO_WIRE_ALLOWANCE``  0.06 ns   0.06 ns     the most that the route after the
                                              repairs took from a path's setup
                                              where they aimed at the margin, 38
                                              and 41 ps (run 038)
======================  ========  ==========  ========================================

The hold repair aims at the margin plus the allowance. The power
recovery, the setup repair and the floor for the restored masters aim at
the setup margin plus the wire allowance, because the stage times the
repairs on the routed wires and the changed nets get new ones only in the
route that follows. The wires of
resized cells stay, and the router mends their ends, because taking them
up rerouted long nets and cost a path up to 0.17 ns.

Own checks
----------

The project's own checks cover what the sign-off does not measure. The
last column gives the planted fault that each check must catch, where it
has one. Five of these are faults of the sign-off configuration, which its
faults check plants in a copy of the build. The failing cases of the two
checks that read the whole run's results (current density and the view
read-back) are planted by ``make signoff`` after the run, in copies of
those results, because the fault copies do not carry the results of the
run going on (run 016).

========================  ============================================  ============================================
Target                    Holds                                         Failing case
========================  ============================================  ============================================
``make model-check``      the reference model against its hand-worked
                          cases
``make xcheck``           no control output unknown after reset,        a table valid without reset (faults check)
                          four-state
``make regions``          utilization of each floorplan region, lane
                          bands at most 70%
``make timing-limit``     placed worst slack within 5% of the period
                          (-0.375 ns)
``make check-targets``    the placed design held to the floorplan and   a spare out of its region, an open spare
                          scan targets, the spares and the bin-0        input, a spare flop made a scan flop, a
                          counts' region                                register count too high, a count register
                                                                        in a lane band (``make check-targets-fails``)
``make final-timing``     setup and hold of the routed layout at both
                          corners
``make slice-check``      every lane pipeline register inside its       a lane register moved out of its slice
                          slice                                         (faults check)
``make clock-report``     insertion delay, spread, memory lead and      a delayed memory clock (faults check)
                          clock net fanout of the routed layout
``make scan-shift``       a pattern shifted through every chain of      a cut scan chain (faults check)
                          the final netlist
``make equiv``            the synthesized and final netlists proved
                          equal to the RTL
``make power-sources``    the IR-drop feed points against the           a feed point off its crossing (faults check)
                          layout's straps
``make tap-report``       the worst tap path of every lane band into
                          the statistics unit, with its length
``make current-density``  the current density of every strap and via    supply currents over their limit, VDD
                                                                        scaled by 16 (``make current-density-fails``)
``make view-readback``    the views read back as the chip will read     the fast Liberty views of both modes without
                          them, in both modes at both corners           ``pready`` (``make view-readback-fails``)
========================  ============================================  ============================================

Two failing cases stand on their own. ``make scan-clock-fails`` joins a
second flop to a scan input and must see the constraints stop. ``make
eco-fails`` plants four faults in one run of the ECO stage: a hold repair
aimed under the margin (at 0.03 ns), setup and slew limits tightened after
the stage has taken its first figures, and a start cell given a wider
master where another start cell abuts it. The stage must fail on hold,
setup and slew, and legalize the wider master. The SDC does not limit the slew of clock paths, so no clock
slew check of the project's own is needed.

``make signoff`` runs every own check of the table before the whole
sign-off, except the two that read its results, which run after it with
their failing cases. ``make scan-clock-fails`` and ``make eco-fails`` run
among the checks before it. Every check runs even after one fails, and the
target fails unless all pass and the verdict is ``SIGNOFF PASS``. The
view read-back writes its table to
``build/ellsworth_cfa/views/readback.txt``.

Statistics unit
---------------

From release 2.0 on, the statistics unit skips memory accesses
(specification, Memory accesses). The locked testbench sees the histograms
only through the tables, so the unit has a bench of its own in
``tests/stats``. It drives ``cfa_stats`` alone, with the lanes' taps
reduced to their bins and the analysis engine's memory protocol (sweep,
clear pass, drain and idle) copied into a small driver. A checker beside
the unit follows the frames and samples from the unit's ports and holds
the unit to these rules, field by field and cycle by cycle:

==========================  ==================================================
Rule                        Checked
==========================  ==================================================
bin-0 read, bin-0 write     a sample in bin 0 never enables port A or B
read skipped, read made     a sample in bin b reads exactly when no sample of
                            bin b stands one or two cycles ahead
write skipped, write made   a sample in bin b writes exactly when the next
                            cycle's sample is not in bin b
count                       every count written is the reference count, 32
                            bits saturating
pass write                  a sweep and a clear pass write zero to every bin
sweep                       the sweep returns the reference histogram of
                            every field, bin 0 included, bit for bit
bin-0 count                 the bin-0 count equals the reference whenever no
                            sample is in flight, is zero in the cycle after
                            bin 0 is cleared by a sweep or clear pass, and is
                            zero in a core reset
==========================  ==================================================

The table's skips are checked as required, not as allowed, because the
specification says that every other access is made. The sweep's read of
bin 0 is the one access left free, since the engine takes bin 0 from the
bin-0 count. The checker places port A seven cycles after the input
register and port B two cycles later, the depth of the unit's transport
and address registers.

The bench runs ten cases: same-bin runs of 1 to 5 samples with gaps of 0
to 3 cycles, made of empty cycles or of samples in other bins, the
sequence of bins 37, 5, 9 and 37 and its variants, runs across line ends
with and without pauses, a sweep over all 512 bins, a length error on a
sampled frame and its clear pass, a core reset in mid-frame, overruns
during an analysis and during a clear pass, bin-0 runs, saturation, and
40 random frames from a seed. Saturation is reached by writing the kit
model's memory array and the bin-0 count to a few counts short of
2^32 - 1, since the count path can't be driven that far. ``make
stats-check`` runs it at three and four lanes in the simulator and at
three lanes in Verilator. Its planted faults, each a patch of the unit in
``tests/cases`` applied to a copy, are these:

==============================  ======================================
Fault                           Caught by
==============================  ======================================
read skipped while the bin is   read skipped
three cycles ahead
write merged across an empty    write skipped
cycle
bin-0 sample writing bin 0      bin-0 write
bin-0 count not cleared by the  bin-0 count not cleared
clear pass
bin-0 count wrapping            bin-0 count
==============================  ======================================

The release 1.2 unit fails the bench on the bin-0 and access rules and
nowhere else. Built with ``STATS_DEFINES="EVERY_ACCESS NO_BIN0_COUNT"``,
which holds it to the earlier rule that every sample reads and writes, it
passes.

``make memory-accesses`` runs the testbench's workload of both designs
with a counting module as a second top and gives each field's reads and
writes. The release 2.0 figures are those of its unit at commit fef77b8.

====================  ==============  ==============  ==============  ==============
Accesses, all fields  1.2 reads       1.2 writes      2.0 reads       2.0 writes
====================  ==============  ==============  ==============  ==============
ellsworth_cfa         207,872         211,505         93,839          98,036
of which samples      172,032         172,032         58,069          58,563
ellsworth_cfa_x4      172,032         175,665         76,811          80,753
of which samples      136,192         136,192         41,041          41,280
====================  ==============  ==============  ==============  ==============

The sweeps and clear passes make the rest (35,840 reads and 39,473 writes,
and 70 reads fewer in release 2.0, which skips bin 0 in each sweep). The
samples' accesses fall to 34% of release 1.2's in the release and to 30%
in the derivative, and all accesses to 46% and 45%.

Commit handshake
----------------

The configuration unit's commit handshake has a bench of its own in
``tests/handshake``, because its crossings behave in RTL simulation as if
every bit of a crossing reached its synchronizer at once and every first
flop saw a settled input. The bench drives ``cfa_config_sync`` alone, with
a register file model that refuses a commit while pending is high and a
core model that takes the commit set after 0 to 40 cycles of the request.
A model of the two-flop synchronizer stands in for ``cfa_sync``: each bit
reaches the first flop through its own transport delay, drawn at random
up to the crossing bound of 7.5 ns, and a first flop whose input moved
less than 0.1 ns before the edge takes the old or the new value at
random. Each seed runs 1,500 random sequences of commits, core resets and
APB resets of at least the minimum length, most core resets falling
within 200 ns after pending has fallen on a completed commit. The bench
holds the unit to these rules:

==========================  ==================================================
Rule                        Checked
==========================  ==================================================
pending                     rises only on the pclk edge after a commit
configuration               once pending is low and the handshake has
                            settled, the core holds the last commit set where
                            pending read high on the second pclk edge after
                            the last core reset fell, and the reset values
                            where it did not
pending bound               every commit ends within the documented edge
                            counts, each crossing taking up to 7.6 ns more,
                            plus the core model's take delay
APB reset                   pending is low after it and stays low until a new
                            commit
==========================  ==================================================

``make handshake-check`` runs seeds 1 to 4 (about a second each). On each,
157 to 188 core resets found the two answer bits sampled apart, 86 to 107
of them as taken alone. The planted fault puts the synchronized
acknowledge back into pending, as in release 3.0, and the bench fails it on
every seed with ``HANDSHAKE ERROR pending: rose on the last pclk edge with
no commit`` (``make handshake-check-fails``), followed by configuration
errors where the false pending still read high on the second pclk edge.

Make targets
------------

Every target takes ``DESIGN=ellsworth_cfa_x4`` for the derivative, and
``THREADS`` sets the thread count of the checks and the sign-off.
Synthesis and the layout's stages run at eight threads for the release and
four for the derivative, whatever ``THREADS`` is, so that a layout repeats.

============================  ========================================================
Target                        What it does and gives
============================  ========================================================
``make synth``                netlist at the slow corner
``make outline``              die size for 66% utilization over the free area
``make place``                floorplan, power grid, scan swap, slice placement, scan
                              stitching and placement, with a DEF after each stage
``make regions``              utilization of each floorplan region
``make check-targets``        the placed design held to the floorplan and scan targets,
                              with the spare cells and the bin-0 counts' region
                              (``make check-targets-fails`` shows it failing on five
                              planted faults)
``make early``                the sign-off's early checks on the placed design
``make cts``, ``make grt``    clock trees, global route
``make eco``                  detailed routing, antenna repair and filler cells, then
                              cells sized down for power, setup repaired where
                              routing left it under the margin, and hold repaired on
                              the routed layout in both modes, with the new cells' nets
                              routed again (``make eco-fails`` shows it failing on
                              planted faults)
``make final``                the final database from the ECO's, and its GDS
``make final-timing``         setup and hold of the routed layout at both corners
``make tap-report``           the worst tap path of every lane band into the
                              statistics unit, with its length
``make slice-check``          every lane pipeline register inside its slice
``make clock-report``         insertion delay, spread, memory lead and clock net
                              fanout of the routed layout
``make power-sources``        the IR-drop feed points held to the layout's straps
``make equiv``                the synthesized and final netlists proved equal to the
                              RTL
``make scan-shift``           a pattern shifted through every scan chain of the final
                              netlist
``make xcheck``               no control output unknown after reset, four-state
``make bench``                the testbench and its coverage on the RTL
``make mutants``              the sign-off's mutants
``make floor-proof``          the formal proof of the duration floor on the RTL,
                              which fails at the scaling (a listed miss)
``make faults``               the sign-off's faults check on what is built
``make layout-signoff``       the sign-off's layout, logic and timing checks
``make views``                GDS, LEF abstract, Liberty of both modes at both
                              corners, netlist, parasitics and constraints (a copy of
                              ``constraints/ellsworth_cfa.sdc``) for the chip
``make view-readback``        the views read back in both modes at both corners, with
                              the boundary slack and clock latency beside the
                              sign-off's
``make picture``              a small picture of the routed layout
``make floorplan-picture``    the placed layout with each lane and unit in its own
                              color and a legend; it fails where a group's pattern
                              matches no instance
``make current-density``      the current density of every strap and via, from the
                              whole sign-off's analysis of each supply
``make power-breakdown``      the sign-off's power by class and by unit, held to its
                              report (``make power-breakdown-fails`` shows it failing
                              on a power table without the memories)
``make signoff``              everything above from the sources, the whole sign-off
                              run and the checks that read its results
                              (``SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv``)
``make release``              the same with the sign-off's release bars
``make signoff-x4``           ``make signoff`` of the four-lane derivative
``make stats-check``          the statistics unit's bench at three and four lanes;
                              ``STATS_RTL`` names another copy of the unit
                              (``make stats-check-fails`` shows it failing on each
                              planted fault)
``make handshake-check``      the commit handshake's bench on seeds 1 to 4, with
                              skewed synchronizer inputs; ``HANDSHAKE_RTL`` names
                              another copy of the unit (``make
                              handshake-check-fails`` shows it failing on the
                              planted fault)
``make memory-accesses``      each field's memory reads and writes on the workload
                              of both designs; ``ACCESS_RTL`` names another copy of
                              the unit
``make derived``              the four-lane derivative's top and benches compared with
                              the release files they are written from
``make ci``                   what continuous integration runs, the derivative's
                              part being ``make ci-x4``
``make count-saturation``     the saturation run on the RTL with the patched bench
                              and model (``make count-saturation-netlist`` on the
                              final netlist)
``make mutants``              with ``MUTANT_SEED=N``, the sign-off's draw of that seed
============================  ========================================================

Continuous integration
----------------------

Continuous integration runs ``.ci/run``, which calls ``make ci``. It runs
two jobs side by side. The first takes the release through the function
checks, the statistics unit's bench with its planted faults, the flow to
GDS, the sign-off's early, layout, logic and timing
checks, the own checks on the layout and the saturation run on the RTL.
The second runs, on four threads, the derivative's ``make derived``,
four-state check, testbench with coverage, mutants, flow through placement
with its placed timing, floorplan and scan targets and early checks, and
its saturation run on the RTL.

It leaves out the release's IR drop, power, DRC, LVS, clock, rtl,
gate-level simulation, faults and record checks, its hand-off views and
their read-back, which the whole sign-off and ``make signoff`` run, the
derivative's clock trees, routing and everything after them, and it runs
the commit handshake's bench with its planted fault. A clean clone of
commit 5951de8, which names release 3.1, with an empty home
folder took 16 minutes at eight threads, with four in the second job and
nothing else running.

Four-lane derivative
--------------------

``ellsworth_cfa_x4`` is the same design at ``LANES`` = 4. Its top is
written from the release's by ``scripts/derive_x4.py``, which changes only
the module name and the default of ``LANES``, so the RTL units are the
release's frozen files. Its benches are written the same way from the
release's testbench, four-state bench and scan shift bench, with 960-beat
lines and a column test that holds every column phase to its count over
four lines. ``make derived`` compares each written file with its source.

The design description is ``designs/ellsworth_cfa_x4.json``, the flow
settings ``flow/ellsworth_cfa_x4.mk`` and the sign-off configuration
``signoff/ellsworth_cfa_x4.toml``, which includes the specification's
limits for the derivative. ``make signoff-x4`` runs its sign-off. Its RTL
freeze and outline are given in the integration notes (RTL freeze and
outline).

Table hold ECO
--------------

Release 1.2 added the table hold (TABLE_HOLD) to both designs as a
functional ECO on their release 1.1 layouts, as the ECO designs
``ellsworth_cfa_eco1`` and ``ellsworth_cfa_x4_eco1``. Their descriptions,
sign-off configurations with the ``[frozen]`` tables, the patches and the
layout stage are in commit 5bcc202, which builds release 1.2. From release
2.0 on the table hold is part of ``rtl/``, ``model/``, ``tb/`` and the
floorplan and scan target check, which since then passes the hold stage's
delay cells on a final layout, and the ECO designs are gone from main.
The testbench and model are the locked ones, byte for byte the patched
files of release 1.2. The scripts that a later functional ECO can use
again stay in ``eco/`` (the cone copy and the frozen table), with the
equivalence step that finds the points in ``tools/``. The scaled
extraction is now the flow's own.

Release 1.2's layout stage started from the base design's final
database:

#. The patched RTL is synthesized with the released synthesis script.
   Equivalence of the base netlist with the patched one lists the new
   registers and the data points that differ, and every point whose
   fan-in cone reaches a new register (the clock-gate enables of the table
   and of every lane among them) is changed too.
#. The cones of the changed points are copied from the patched netlist,
   back to registers, memories and input ports, and the released logic
   that they leave without a load is removed.
#. The new flops are scan flops on their siblings' clock, reset and scan
   enable nets, on a clock net with room under the fanout limit. Each
   ``pclk`` flop joins a chain that carries ``pclk`` flops and the core
   flop the shortest core chain, and a chain longer by two gives the core
   flop at its head to the shortest, so the chains stay within one flop.
#. New cells are placed at the mean of their neighbours and legalized with
   every start cell held. The fill that no new cell covers goes back under
   its own name.
#. The new and changed nets are routed incrementally. Timing then reads
   one extraction with its capacitance scaled per corner as the sign-off
   scales it (0.88 fast, 1.12 slow), and the repair holds every start cell
   and every other net, so it only buffers the new and changed nets and
   sizes new cells. Its hold aim is the margin plus the ECO's own allowance
   of 0.011 ns. The repaired nets are routed again, and the stage fails on
   a routing violation, an antenna, a moved or resized start cell, hold
   under the margin at the fast corner or negative setup at the slow one.

Its report-only pass (``make eco-report`` there) ran the same stage
without writing a database, and wrote the ECO's frozen table and cell bounds
(``signoff/DESIGN.frozen.toml``) from its cell list before the repair is
run: the cells added are bounded by the patch's synthesized cells plus
the cells that the report-only pass's repair calls for, the cells removed
by the gates that the patch leaves without a load, and the cells moved
and resized by 0. ``make frozen-table`` held the real run's cells to the
committed table.

Every own check of the base designs ran on the ECO layouts too, with
these differences. The model check, four-state check, testbench,
coverage and mutants ran on the patched copies. The testbench's hold
cases run inside its ``commit`` run, because the sign-off takes twelve
runs at most and an extra bench does not count at a release. The
placement stage's checks (region utilization and placed timing) are the
base design's, whose placement the ECO kept. The floorplan and scan
targets read the base design's floorplan and the ECO's final layout. The
hold ECO's failing case was replaced by the ECO stage run under a 0.2 ns
hold margin, which it had to fail, and the four-state fault was planted in
the patched copy. The default mutant draw holds no mutant in the new
logic; ``signoff run --only mutants --seed 2`` draws two there, and both
were caught (run 025). The ECO's bench also held ``pslverr`` low outside
the access phase of a write, which release 1.1's bench did not check, and
the draw with ``--seed 2`` was then caught in full (run 027). That bench
is now ``tb/``'s.

Saturating counts
-----------------

OVERRUN_COUNT and LENGTH_ERROR_COUNT stop at 0xFFFF. From release 3.0 the
count gates' enables in ``rtl/cfa_table.sv`` hold each count at all ones,
and both designs are laid out with them. The testbench and the model stay
as the specification holds them, and their counts wrap, so the run that
drives the counts to 0xFFFF is a patch to copies of the two
(``eco/saturating_counts_bench.patch`` and ``_model.patch``), which
``make saturation-sources`` applies under ``build/DESIGN/saturation``.

Release 2.1 added the same logic as a metal-only ECO on release 2.0's
layouts, as the ECO designs ``ellsworth_cfa_eco2`` and
``ellsworth_cfa_x4_eco2``. Their descriptions, sign-off configurations,
RTL and check patches and the ECO stage (``eco/saturating_counts.*``,
``eco/spare_map.tcl``, ``eco/layer_changes.py``, ``eco/layout_facts.tcl``)
stay in the tree but outside the build and CI. They run at commit 268bd83,
where ``make eco DESIGN=ellsworth_cfa_eco2`` first held the rebuilt release
2.0 to run 033's hash and then worked in metal and vias alone. That stage
mapped each count's all-ones detector, 17 cells a count, onto free spare
cells, routed only the changed nets on Metal2 to Metal5, and failed on any
cell added, removed, moved or resized, on a signal wire on TopVia1 or above
and on hold or setup under its margins. The sign-off's frozen check held
each ECO layout to release 2.0's final DEF with nothing excepted (run 034).

Saturation run
~~~~~~~~~~~~~~

The patched bench adds the run ``+test=count_saturation``, which reaches
each saturation by traffic alone. Overruns come from back-to-back
single-beat frames with ACTIVE_LINES committed to 1 and tlast on every
beat, so the lanes stay busy, a waiting table is never swapped and each
start finds the engine busy. Length errors come with ACTIVE_LINES at 2,
where each start finds a frame open. After each pause for APB reads the
next start is sampled, which the bench expects. The counts are read
through the status snapshot at 0xFFFE, at 0xFFFF and after 255 and 256
further events, each against a total counted from the beats driven, and
after a core reset, which clears them. FRAME_COUNT reads 0xFFFF and then
wraps. The run takes 137,369 cycles. The patched model gives the counts'
next values, and its hand-worked cases include a wrapping error count,
which fails them.

The sign-off's bench has twelve runs at most, all full, and the netlists
and mutants repeat every run many times, so the saturation run stays out
of the design description. It runs:

* on the RTL and on the final netlist in the simulator (``make
  count-saturation``, ``make count-saturation-netlist``) in ``make
  signoff`` of both designs, and on the RTL of both in CI;
* in the sign-off's coverage and mutants, as an extra bench, outside the
  release bars, where an extra bench does not count.

On release 2.0's RTL, whose counts wrap, the run ends in ``BENCH FAIL``
with five errors, the first ``overrun count after further overruns:
OVERRUN_COUNT reads 000000fe, expected 0000ffff``.

Sign-off runs
-------------

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 230b460. ``make release`` rebuilt the level there
from a fresh checkout and an empty build folder, ran every own check, the
whole sign-off with its release bars and the checks that read its results,
with no step done by hand (run 017)::

   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels

Closed at that release were every check of the sign-off in both modes at
every corner, the specification's goals (three pixels per cycle, latency
16, table in 1,070 cycles, die area at the frozen outline), the faults
check with five planted faults, the record check against
``runs/signoff.csv``, and every own check with its failing case.
``signoff/pending`` did not exist. Nothing that the sign-off counts was
open. The weaknesses below stood, among them ``make floor-proof``, which
fails as a listed miss and is not part of the release. The kit's extra DRC
rules, which a release of this size leaves out, ran in run 015 on the same
GDS and passed. Release 1.0's own figures are those of run 015 (commit
619de02), which run 017 repeated.

The release since 1.0
~~~~~~~~~~~~~~~~~~~~~

Since release 1.0 each scan input is timed on the clock of its chain's
first flop (run 018), the views include shift mode, and ``make eco``
repairs hold in both modes on the routed layout to 0.1 ns at the fast
corner (run 019). The layout differs from release 1.0 from the clock trees
on. ``make signoff`` at commit f0a2216 rebuilt the level to GDS, ran every
own check and the whole sign-off, both modes at every corner, gave
``SIGNOFF PASS`` and wrote the record (run 020). At commit 3d1cef9 it did
the same from an empty build folder in a fresh checkout, and the record
equals run 020's (run 022)::

   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record

No ``make release`` was run on this layout, which runs 023 and 024
replaced from the ECO on.

The derivative
~~~~~~~~~~~~~~

``make signoff-x4`` rebuilt the derivative from an empty build folder in a
fresh checkout at commit f0a2216, ran every own check and the whole
sign-off, both modes at every corner, and wrote its record (run 021)::

   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record

The make target itself ended in a failure of its own verdict check, whose
log could not be written in the empty build folder. That was fixed at
commit 3d1cef9, where ``make signoff`` of the release then passed from an
empty build folder with the same figures as run 020 (run 022).

Closed in run 021 were every check of the sign-off in both modes at every
corner, the three goals that the derivative's limits then held, the faults
check with its five planted faults, and every own check with its failing
case. The derivative's limits now also hold its die area to at most
3,926,304 um2, its outline at the RTL freeze. Run 021 came before that
goal. Run 023 checked it with the rest of the derivative's goals (4 of 4),
and the release runs of run 024 did again.

Release 1.1
~~~~~~~~~~~

Release 1.1 releases both designs from commit b6223c9. The flow there
extracts with the technology LEF's cut resistances, as the sign-off does,
and the ECO's allowance is each design's own setting (run 023). ``make
signoff`` with ``--record`` of each design at commit b45099f, in fresh
checkouts with empty build folders, wrote the record that the release runs
compare against (run 023). ``make release`` of each design at commit
b6223c9, again from fresh checkouts and empty build folders (run 024)::

   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels

Closed at release 1.1, for each design, were every check of the sign-off
in both modes at every corner, the specification's goals (the
derivative's die area among them), the faults check with five planted
faults, the record check against ``runs/signoff.csv``, every own check
with its failing case, and the checks that read the run's results.
``signoff/pending`` did not exist. The release bars leave out the kit's
extra DRC rules at this size. The record runs of run 023 ran them on the
same layouts without a marker (862 rules), and the release runs rebuilt
those layouts byte for byte in the DEF and, but for time stamps, in the
GDS (run 024). The weaknesses below stand.

Release 1.2
~~~~~~~~~~~

Release 1.2 releases the table hold ECO of both designs from commit
5bcc202. ``make signoff`` of each ECO design at commit 133fa1f, in fresh
checkouts with empty build folders and with ``--record`` and ``--only``
naming every check but DRC and LVS, wrote the record (run 025). It passed
29 checks of each design, every own check with its failing case, and the
checks that read the run's results. ``make release`` of each ECO design at
commit 5bcc202, again from fresh checkouts and empty build folders, rebuilt
release 1.1 from its frozen sources, the ECO on it and everything after
(run 027)::

   SIGNOFF PASS ellsworth_cfa_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ellsworth_cfa_x4_eco1: 32 passed; not applicable: rebuilt, levels

Commit c84c2e3 had released the same RTL, scripts and layouts with the
same verdicts before the ECO's bench checked ``pslverr`` outside the
access phase (run 026). Closed at
release 1.2, for each ECO design, were every check of the sign-off, the
frozen check against the rebuilt release 1.1 layout, the ECO's goals
(no cell moved or resized, the cell bounds) and the specification's, the
faults check with seven planted faults, the record check, every own check
with its failing case, and the checks that read the run's results. The
release bars leave out the kit's extra DRC rules at this size. Runs of
DRC alone made them on the same ECO layouts, 862 rules without a marker
(run 027).

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps release 1.2's function, with the table hold in the RTL,
and must take at most 85% of release 1.2's power on the workload (110.4
mW for the release, 112.4 mW for the derivative, goals in each design's
sign-off configuration). ``make signoff`` with ``--record`` of each design
in fresh checkouts with empty build folders, the release at commit
421efdc and the derivative at 277a6c7, ran every check of the sign-off,
the kit's extra DRC rules included, every own check with its failing case
and the checks that read the run's results, and wrote the record (run
032)::

   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record

The release takes 97.6 mW on the workload and the derivative 99.9
mW. The derivative's ``make signoff`` failed one own check, the failing case
of the current density: its supply currents scaled by 8 broke no limit,
since its highest strap or via now carries 9.9% of the limit on VDD. The
case now scales them by 16 and fails as it must on both runs' results.

Release 2.0 releases both designs from commit 7de76b7. ``make release`` of
each design there, from fresh checkouts with empty build folders and at
the record runs' thread counts, rebuilt the floorplan, placed and final
DEFs and the views of run 032 byte for byte, and the GDS but for its time
stamps (run 033)::

   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels

Closed at release 2.0, for each design, were every check of the sign-off
in both modes at every corner, the specification's goals and the power
goal, the faults check with five planted faults, the record check against
``runs/signoff.csv``, every own check with its failing case, and the
checks that read the run's results, the view read-back among them.
``signoff/pending`` did not exist. The release bars leave out the kit's
extra DRC rules at this size, which the record runs of run 032 ran on the
same layouts without a marker (862 rules).

Release 2.1
~~~~~~~~~~~

Release 2.1 makes the two error counts saturate as a metal-only ECO on
release 2.0's layouts (Saturating counts ECO above). ``make signoff`` with
``--record`` of each ECO design at commit b3f23f5 ran every check of the
sign-off, the frozen check, the cell goals and the kit's extra DRC rules
included, every own check with its failing case and the checks that read
the run's results, and wrote the record (run 034)::

   SIGNOFF PASS ellsworth_cfa_eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS ellsworth_cfa_x4_eco2: 31 passed; not applicable: rebuilt, levels, record

Release 2.1 releases both ECO designs from commit 268bd83. ``make
release`` of each there, from fresh checkouts with empty build folders and
at the record runs' thread counts, rebuilt release 2.0 byte for byte, held
it to run 033's hash, and rebuilt the ECO's final DEFs of run 034 byte for
byte (run 035)::

   SIGNOFF PASS ellsworth_cfa_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS ellsworth_cfa_x4_eco2: 32 passed; not applicable: rebuilt, levels

Closed at release 2.1, for each ECO design, were every check of the
sign-off in both modes at every corner, the frozen check against release
2.0's final DEF with nothing excepted, the goals (power and the cells
added, removed, moved and resized at 0), the faults check with six
planted faults, the record check, every own check with its failing case
and the checks that read the run's results. ``signoff/pending`` did not
exist.

Release 3.0
~~~~~~~~~~~

Release 3.0 lays out both designs again from main, with the commit
handshake repaired (specification, Resets) and the saturating counts in
the RTL. ``make signoff`` with ``--record`` of the release at commit 424a1a2 and
of the derivative at commit 928018e, where the release's final DEF is the
same byte for byte, on layouts built in the same checkout, ran every
check of the sign-off, the kit's extra DRC rules included, every own check
with its failing case, the saturation run on the RTL and the final netlist
and the checks that read the run's results, and wrote the record (run
036)::

   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record

The release runs of release 3.0 (run 037), ``make release`` of each
design at commit 9aec594 from a fresh checkout with an empty build folder
and an empty home folder, built both designs from the RTL to GDS and
views, ran every own check with its failing case, the whole sign-off with
its release bars against this record and the checks that read its
results::

   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels

They built run 036's netlists, DEFs of every stage, views and parasitics
byte for byte, and GDS files that differ only in their time stamps, so
every figure of run 036 is release 3.0's. The release bars leave out the
kit's extra DRC rules at this size (590 rules ran); run 036 ran them on
the same layouts.

Release 3.1
~~~~~~~~~~~

Release 3.1 lays out both designs again from main, with the commit
handshake's pending mended (specification, Resets) and the ECO stage's
repairs aimed at the setup margin plus its wire allowance, and the
read-capture lead aimed at 0.47 ns. ``make
signoff`` with ``--record`` of both designs at commit a9c076d, on layouts
built in the same checkout, ran every check of the sign-off, the kit's
extra DRC rules included, every own check with its failing case, the
handshake bench and the saturation run among them, and the checks that
read the run's results, and wrote the record (run 038)::

   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record

The release runs of release 3.1 (run 039), ``make release`` of each
design at commit 6eb7cce from a fresh checkout with an empty build folder
and an empty home folder, built both designs from the RTL to GDS and
views, ran every own check with its failing case, the whole sign-off with
its release bars against this record and the checks that read its
results::

   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels

They built run 038's netlists, DEFs of every stage, views and parasitics
byte for byte, and GDS files that differ only in their time stamps, so
every figure of run 038 is release 3.1's. The release bars leave out the
kit's extra DRC rules at this size; run 038 ran them on the same layouts.

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

Slack in ns, release 3.1, both designs from run 038:

==========  =====  ==========  ==========  ==========  ==========  ==========  ==========
Design      Mode   Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
==========  =====  ==========  ==========  ==========  ==========  ==========  ==========
release     func   +0.185      +2.198      +2.746      +0.262      +0.168      +0.106
release     shift  +16.207     +17.492     +18.189     +0.262      +0.168      +0.108
derivative  func   +0.213      +2.488      +3.026      +0.237      +0.163      +0.108
derivative  shift  +17.291     +18.132     +18.572     +0.237      +0.163      +0.108
==========  =====  ==========  ==========  ==========  ==========  ==========  ==========

Release 3.0 is given in runs 036 and 037, releases 2.0 and 2.1 in runs 032
to 035.

Weaknesses and open items
-------------------------

None of these is counted by the sign-off. The release's weaknesses apply
to the derivative too, and the items that name the derivative give its
own figures.

* Three mutants survive in the analysis engine. None of them can change an
  output. No duration falls below 10, so the gain step never sees a zero,
  and the filter's extra multiplier loads write the values already held
  (run 003). The testbench checks the floor on every table. A formal proof
  on the RTL covers the divider and the analysis up to the filter, where
  every filtered duration is at least 21 or its previous one, but not the
  scaling and trim. ``make floor-proof`` therefore fails and stays in as a
  listed miss, outside ``make signoff`` (run 014).
* The IR drop assumes that the chip's TopMetal2 straps cross the block at
  least every 200 um for each supply, as the integration notes require
  (Supply).
* The kit's density rules were not run on the block, which carries no
  metal fill. The chip's fill must cover it.
* The thinnest hold margin of release 3.1 is 0.106 ns at the fast corner
  in functional mode and 0.108 ns in shift mode. The derivative has
  0.108 ns in both modes (run 038). The ECO stage aims 11 ps above the 0.1 ns margin in
  both designs, because on parasitics scaled per corner the flow read at
  most 10.5 ps (release) and 11.0 ps (derivative) more hold than the
  sign-off on endpoints under 0.2 ns of release 1.2's layouts (run 031).
  On release 3.1 the stage's worst hold at the fast corner was 0.110 ns,
  against 0.106 ns in the sign-off (run 038).
* Setup at the slow corner is +0.185 ns in release 3.1, from
  ``u_analysis.field_q[2]`` to ``u_analysis.order_q[5]``, where the ECO
  stage's setup repair sized 21 cells, and +0.213 ns, from ``gen_lane[1].u_lane.s00_pixel[15]`` to
  ``gen_lane[1].u_lane.s01_product[1][27]``, in the derivative
  (run 038).
* The clock tree stage sets the read-capture lead on placement
  parasitics, aiming at 0.47 ns, because routing took up to 60 ps from it
  (run 038). A layout whose routing takes more than 70 ps from a lead
  near the aim fails the clock report, and the stage after routing does
  not mend it.
* The memory clock lead is 0.2 to 0.3 ns at the fast corner. It is judged
  at the slow corner only, where the read path needs it.
* Lane bands reach 69.5% at placement against the 70% limit, and 69.7% in
  the derivative, with the bin-0 counts and the spares, under a lane
  screen of 94% (run 038). The channels reach 76.0%, and their routing was
  judged only by the whole run's routing and DRC checks. The derivative's
  placement puts part of lane 0's and lane 1's logic in the north-east
  corner beside the analysis engine (``runs/036-x4-placed.png``).
* The floorplan pictures give each unnamed gate the unit that most cells
  on its signal nets belong to. On the placed layouts of runs 021 and 022,
  9.1% (release) and 8.0% (derivative) of the standard-cell area stays
  grey: the configuration synchronizer, which has no color, buffers, the
  clock trees, ties and gates with no majority. The vote was not checked
  gate by gate.
* The Liberty views cover functional and shift mode at the slow and fast
  corners. They leave out capture mode and the exceptions that end on
  registers, which no port path reaches, and there is no typical view. The
  read-back's port check does not see a pin taken out of a Liberty bus
  whose type keeps the full width (run 013).
* The sign-off's rtl check rests 1,481 of 31,353 compare points (lane
  multiplier products) on random simulation (run 038). The equivalence proof of the
  synthesized netlist against the RTL is complete.
* The sign-off's lock check reads the specification's limits beside the
  checkout, so in the clean clone of continuous integration it is not
  applicable. It passed in runs 015 to 024, in the record and release
  runs of releases 2.0, 3.0 and 3.1 (runs 032, 033 and 036 to 039). A first pair
  of release 3.0's release runs in checkouts outside the work folder found
  no limits to compare and did not count (run 037).
* The record runs of run 032 built the layouts that the release runs of
  run 033 built again, and ran the kit's extra DRC rules on them. The
  release runs themselves leave the extra rules out, as the release bars
  do at this size.
* The table hold ECO's record was written by runs that left out DRC and
  LVS (run 025). The release runs ran the release bars' DRC and LVS (runs
  026 and 027), and the kit's extra rules ran on the same ECO layouts
  without a marker in runs of DRC alone (run 027).
* The sign-off's default mutant draw on the patched RTL holds no mutant in
  the new logic. The draw with ``--seed 2`` holds two there, which the
  bench caught (run 025). That draw also left ``u_regs.phase_open`` stuck
  at 1 in the logic of ``error_q`` alive, which raises ``pslverr`` outside
  the access phase. The interface document now specifies ``pslverr`` there,
  and the ECO's bench checks it, so the draw is caught in full (run 027).
  That bench is ``tb/``'s since the table hold was folded into the RTL.
* The bench counts a held table as discarded only once it is surely
  complete, 4,002 cycles after its frame closed with the lanes empty, and
  holds back the next start of frame until then, so it does not check the
  cycle of the discard.
* The ECO's cell bound is the patch's synthesized cells plus the cells
  that the report-only pass's repair called for. Those were buffers for
  fanout, capacitance and slew on the new nets (5 and 10), not hold
  buffers, of which the pass found no need (run 025).
* The ECO stage's own timing, on parasitics scaled as the sign-off scales
  them, reads setup about 50 ps pessimistically on average (+0.147 ns on
  release 1.2's worst path, where the sign-off reads +0.263 ns), and at
  most 27.5 ps optimistically on an endpoint under 1 ns, which its setup
  margin of 0.05 ns covers (run 031). The router's extraction gives short
  nets more capacitance than the sign-off's does from the same rules
  (23.5% more on nets under 1 fF, 2.6% over all nets), because it counts
  about 0.035 to 0.045 fF at each via end, which the sign-off's extraction
  does not. On hold the same capacitance errs the other way, which is the
  residual gap that the ECO's allowance of 0.011 ns covers.
* The ECO's power recovery sizes cells only. It resized 2,154 cells of the
  release 1.2 layout and saved 0.19 mW of 128.45 mW at the sign-off (run
  031), since 92% of the logic cells already had the least drive. On
  release 2.0 it resized 13 cells of the release, its repair being taken
  back where it cost setup (run 032).
* The spare flops are clocked by ``core_clk`` without a gate and take
  0.67 mW of release 2.0's power with their clock. A spare flop behind a
  clock gate held off would take none, which was not tried.
* The clock trees of small buffers spread the flops' clock arrivals over
  0.49 ns at the slow corner (0.22 ns before), and the clock tree stage's
  hold repair inserts 729 buffers in the release, against 217 in release
  1.2 (run 032).
* The release's views read back a hold slack of -0.006 ns at the fast
  corner on ``m_axis_tdata[79]``, where the block's own sign-off reads
  0.221 ns on that port, and the derivative's thinnest
  is -0.007 ns on ``tbl_order[15]``, against at least 0.186 ns on
  the outputs in the sign-off (run 038). The read-back counts the
  output budgets from the Liberty's longest clock tree path, which lies
  after the block's mean register arrival at the fast corner, because the
  trees of small buffers spread the registers' clock arrivals. The view
  read-back check compares and lists these figures but does not fail on a
  negative one. A chip that times the outputs of either design on its
  Liberty views must mend that hold or time them with the block's own clock
  arrivals, and the chip's timing decides that margin.
* The constraints take as reference the register whose clock arrives
  nearest the mean. In the release at the fast corner that is a spare
  flop of the north-east corner (``spare_ne_flop_16``), which is clocked
  by ``core_clk`` like the rest, so the budgets are those of any register
  at the mean. The port registers lie within 280 ps of the mean in the
  release and 225 ps in the derivative (run 032).
* The floorplan and scan target check runs on the placed layout in
  ``make signoff``. It follows buffers, inverters and delay cells on the
  scan links, as release 1.2's patched copy did on the final ECO layouts.
* The statistics unit's bench runs in Verilator at three lanes only. The
  checker's stage offsets come from the unit's structure, not from the
  specification, which gives no latency from the input to the memory
  ports.
* The saturation run is outside the sign-off's bench and gate-level
  simulation, which take twelve runs at most and repeat each run many
  times. It runs in ``make signoff`` on the RTL and on the final netlist,
  in CI on the RTL, and as an extra bench in the sign-off's coverage and
  mutants, which the release bars leave out.
* The default mutant draw holds no mutant in the saturating counts' logic.
  On release 2.1's patched RTL the draws with ``--seed 2`` and ``--seed 5`` hold one
  each, which the saturation run caught. The draws with ``--seed 3``, ``4``
  and ``5`` leave survivors in release 2.0's logic, which the ECO does not
  touch: ``read_clear_q`` of field 5 and ``sample_count_q`` of the
  statistics unit, ``access_engine_q`` of field 0 and ``mem_clear`` of the
  analysis never reset, bit 20 of field 6's memory write data stuck at 0,
  ``!sum_valid_q`` inverted and ``last_field`` stuck at 1 in the analysis's
  next state, a lane's ``rounded_sum[43]`` stuck at 0, a constant bit of
  the line lane's wrap, the divider's ``overflow_q`` stuck at 0,
  ``duration_sum_q[2]`` stuck at 0, the configuration synchronizer's
  ``stage_matrix`` stuck at 1 and field 5's ``read_sample_q`` stuck at 0 in
  its write select (run 034). No test was written for them in release 2.1.
* Release 2.1's metal-only ECO has weaknesses of its own (the stage's
  hold rule on the derivative's ``tbl_order[4]``, a long net without a
  spare buffer, an inconclusive planted equivalence fault and one tie net
  without a load), which the verification document at commit 268bd83
  lists. Release 3.0's layouts do not carry that ECO.
* The commit reset sweep proves which configuration is in force after a
  core reset by the matrix alone (R drive 1791 against 1000), not by the
  percentiles, filter constants, ACTIVE_LINES or the hold. Its error text
  calls the committed configuration the "current configuration". A core
  reset that falls inside the CONTROL write's access phase is taken as
  falling after the write, and a reset that falls exactly on a clock edge
  is not swept. On release 2.1's RTL the commit was lost for resets from
  61 to 121 ns after the CONTROL write at the functional clocks, the
  window in which the sweep fails there.
* ``sweep_one`` stops reporting at the testbench's limit of 100 errors, so
  on a design that loses many commits its own message on the STATUS read
  can be hidden behind the drive errors that come first.
* The commit handshake's bench holds the retake rule to pending as it
  stands after the second pclk edge from the core reset's fall. With the
  skewed crossing model, 6 to 11 core resets per seed fell where pending
  went low on exactly that edge and the configuration was lost, so a
  STATUS read registered on that edge could still see pending high. The
  specification's Clocking section allows a crossing one edge more than
  the counts, and this is such a case.
* In the same bench 118 to 153 core resets per seed fell after the core
  had withdrawn its acknowledge while pending still read high, and about
  half of them were taken again. The rule on STATUS.pending decides these
  (specification, Resets), while the sentence that such a reset finds the
  transfer complete holds only once the withdrawal has reached the pclk
  side. The bench follows the pending rule.
* The handshake bench's bound on pending leaves about one pclk period of
  slack (182.9 ns against 160 ns seen), so a change that adds one pclk
  edge to the return path would pass it. Core and APB resets do not
  overlap in it, the status handshake and scan are not exercised, it does
  not run in Verilator, and it counts split answer samples from the
  unit's internal flops. That a false acknowledge with the request up
  leaves the take after the reset on the same edge rests on the minimum
  reset length, not on a measurement.
* The handshake and snapshot edge counts, the clear pass's first clean
  edge and the outcomes of a start of frame on a swap edge and of a commit
  during a clear pass, which the specification gives (Configuration,
  Status, Clear pass, Table swap), were measured by simulating the RTL at
  the functional clocks with short directed stimulus outside the
  testbench. No testbench run holds them, and the derivative was not
  measured.
