Run 028: power of release 1.2 by class and by unit
==================================================

The next release must bring the power on the testbench's workload down to
85% of release 1.2's, that is to 110.4 mW in the release and 112.4 mW in
the derivative. The tables below are release 1.2's power split by class
and by unit, and they are the figures that later runs compare with. They
come from the release runs of run 027 at commit 5bcc202
(``ellsworth_cfa_eco1`` and ``ellsworth_cfa_x4_eco1``), whose sign-off
results and final DEFs were read as they are, with nothing built again.

Method
------

``make power-breakdown`` runs ``flow/power_breakdown.py`` on a sign-off
run's per-instance power table (``power/instances.tsv``, typical corner,
functional mode, the workload's own activity), its ``report.json`` and the
final DEF. Classes are taken as the sign-off groups them. Its timer session
``power/clocks.log`` lists every register (``all_registers -cells``) as
sequential and then every instance with an output pin on a clock network
as clock, the later label winning. The macros of the LEF then become
memories, and the rest is combinational. So the clock tree class holds the
clock buffers and the clock gates, while the clock pins of the flops count
as sequential. Each class, the internal, switching and leakage sums and
the total must lie within 0.05 mW of the report's figures, or the script
prints ``FAIL power breakdown`` with the figures and exits 1.

Synthesis flattens the netlist, so only the flops, clock gates and tie
cells keep a hierarchical name. Every instance with a flat name (the
synthesized logic, the clock tree, the repair, hold and fanout buffers,
tie, antenna and filler cells) is given a unit from the DEF's nets. A cell
goes with the named cells that it drives, followed through chains of flat
cells down to named sinks, and takes the unit of most sinks, ties going to
the first unit of the table's order. Output ports count as sinks of the top
level, and a cell that drives nothing goes with the nets that it sits on.
The memories are shown apart from the logic of the statistics unit.

Results
-------

Both designs matched the report to the float sum's rounding (below 1e-11
mW in every class):

.. code-block:: text

   Class             Instances       mW  report.json mW  Difference
   memories                  7   60.090          60.090     +0.0000
   clock tree             2163   12.894          12.894     +0.0000
   sequential             9341   33.616          33.616     +0.0000
   combinational        174354   23.313          23.313     -0.0000
   total                185865  129.913         129.913     -0.0000
   PASS power breakdown: classes, kinds and total within 0.05 mW of report.json

==================  ===============  ==========  ===============  ==========
Class               Release (mW)     Share       Derivative (mW)  Share
==================  ===============  ==========  ===============  ==========
memories            60.090           46.3%       57.899           43.8%
clock tree          12.894           9.9%        13.798           10.4%
sequential          33.616           25.9%       36.935           27.9%
combinational       23.313           17.9%       23.529           17.8%
total               129.913          100%        132.161          100%
==================  ===============  ==========  ===============  ==========

The seven histogram memories take 46.3% of the release's power and 43.8%
of the derivative's. Leakage is 0.022 mW and 0.026 mW, so the power is
almost all dynamic. The release by unit, in mW:

==================  ==========  ==========  ==========  =============  =======  =====
Unit                Memories    Clock tree  Sequential  Combinational  Total    Share
==================  ==========  ==========  ==========  =============  =======  =====
gen_lane[0].u_lane  0           2.567       9.068       7.659          19.293   14.9%
gen_lane[1].u_lane  0           2.645       8.935       7.411          18.991   14.6%
gen_lane[2].u_lane  0           2.509       8.911       7.370          18.790   14.5%
u_stats memories    60.090      0           0           0              60.090   46.3%
u_stats             0           3.917       5.814       0.592          10.323   7.9%
u_analysis          0           0.930       0.665       0.125          1.721    1.3%
u_regs              0           0.246       0.077       0.001          0.324    0.2%
u_table             0           0.022       0.024       0.000          0.047    0.0%
u_config_sync       0           0.058       0.106       0.002          0.166    0.1%
u_apb_reset_sync    0           0.000       0.004       0.000          0.004    0.0%
u_core_reset_sync   0           0.000       0.012       0.000          0.012    0.0%
top level           0           0           0           0.153          0.153    0.1%
total               60.090      12.894      33.616      23.313         129.913  100%
==================  ==========  ==========  ==========  =============  =======  =====

The derivative by unit, in mW:

==================  ==========  ==========  ==========  =============  =======  =====
Unit                Memories    Clock tree  Sequential  Combinational  Total    Share
==================  ==========  ==========  ==========  =============  =======  =====
gen_lane[0].u_lane  0           2.332       7.798       5.654          15.783   11.9%
gen_lane[1].u_lane  0           1.943       7.688       5.729          15.359   11.6%
gen_lane[2].u_lane  0           2.223       7.652       5.768          15.643   11.8%
gen_lane[3].u_lane  0           2.250       7.649       5.670          15.569   11.8%
u_stats memories    57.899      0           0           0              57.899   43.8%
u_stats             0           3.841       5.247       0.413          9.502    7.2%
u_analysis          0           0.802       0.713       0.124          1.639    1.2%
u_regs              0           0.284       0.077       0.001          0.362    0.3%
u_table             0           0.067       0.018       0.000          0.085    0.1%
u_config_sync       0           0.039       0.077       0.003          0.119    0.1%
u_apb_reset_sync    0           0.008       0.004       0.000          0.013    0.0%
u_core_reset_sync   0           0.010       0.012       0.000          0.022    0.0%
top level           0           0           0           0.166          0.166    0.1%
total               57.899      13.798      36.935      23.529         132.161  100%
==================  ==========  ==========  ==========  =============  =======  =====

The clock tree column is each unit's share of the clock buffers and
gates. The lanes carry 7.72 mW of the release's 12.89 mW and 8.75 mW of
the derivative's 13.80 mW, and the statistics unit 3.92 mW and 3.84 mW.
A lane of the derivative draws 15.4 to 15.8 mW on its own bench's
workload (31,556 cycles), against 18.8 to 19.3 mW in the release (36,676
cycles). That difference was not looked into.

The flat-named cells attributed by connectivity carry 35.633 mW of the
release (27.4%) and 36.669 mW of the derivative (27.7%), mostly the
synthesized logic (19.900 and 20.277 mW) and the clock tree buffers
(12.320 and 13.140 mW). Of these, cells whose sinks lie in more than one
unit and went by majority carry 2.558 mW in the release (2.497 mW of it
clock tree) and 3.262 mW in the derivative (3.239 mW clock tree):

.. code-block:: text

   174539 instances with flat names (35.633 mW, 27.4% of the total) were given the unit of the named cells they drive.
   Of these, 2099 (2.558 mW, 2.497 mW of it clock tree) drive named cells of more than one unit and went to the unit with the most.

Failing case
------------

``make power-breakdown-fails`` drops the memories' rows from a copy of the
power table under ``build/DESIGN/planted`` and must see the script fail.
It did for both designs:

.. code-block:: text

   FAIL power breakdown: 7 instances of the DEF have no power row (u_stats.gen_field[0].u_ram.u_macro, u_stats.gen_field[1].u_ram.u_macro, u_stats.gen_field[2].u_ram.u_macro)
   FAIL power breakdown: memories is 0.000 mW here and 60.090 mW in report.json
   FAIL power breakdown: total is 69.823 mW here and 129.913 mW in report.json
   FAIL power breakdown: internal (kind) is 44.894 mW here and 104.975 mW in report.json

A group list without its clock lines also failed, with the clock tree at
0 mW against 12.894 mW and the combinational class at 36.207 mW.

Commands
--------

.. code-block:: text

   R=/var/cache/ellsworth-cfa/rel027-eco1-build
   make power-breakdown DESIGN=ellsworth_cfa_eco1 SIGNOFF_OUT=$R/signoff/ellsworth_cfa_eco1 \
     POWER_DEF=$R/ellsworth_cfa_eco1/final/ellsworth_cfa.def
   make power-breakdown-fails DESIGN=ellsworth_cfa_eco1 SIGNOFF_OUT=$R/signoff/ellsworth_cfa_eco1 \
     POWER_DEF=$R/ellsworth_cfa_eco1/final/ellsworth_cfa.def
   R=/var/cache/ellsworth-cfa/rel027-x4-build
   make power-breakdown DESIGN=ellsworth_cfa_x4_eco1 SIGNOFF_OUT=$R/signoff/ellsworth_cfa_x4_eco1 \
     POWER_DEF=$R/ellsworth_cfa_x4_eco1/final/ellsworth_cfa_x4.def
   make power-breakdown-fails DESIGN=ellsworth_cfa_x4_eco1 SIGNOFF_OUT=$R/signoff/ellsworth_cfa_x4_eco1 \
     POWER_DEF=$R/ellsworth_cfa_x4_eco1/final/ellsworth_cfa_x4.def

The commands ran at commit 577f2cb, on one thread each, and wrote
``build/DESIGN/power_breakdown.txt`` and ``.csv``. The release's breakdown
took 11 seconds.

Not checked
-----------

The unit of a flat cell is a rule, not a fact of the design. Logic of one
unit that feeds registers of another is charged to the receiving unit, and
a shared clock buffer goes whole to the unit with most sinks, so the unit
rows can move by up to the 2.6 and 3.3 mW of shared cells. No hierarchical
netlist was compared with the attribution. The power is that of the
sign-off's one workload at the typical corner, and the breakdown is not yet
part of ``make signoff`` or continuous integration.
