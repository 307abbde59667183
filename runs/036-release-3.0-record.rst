Run 036: release 3.0's layouts and record runs
==============================================

Release 3.0 lays out both designs again from main, with the commit
handshake repaired and the error counts' saturation in the RTL. The
record runs, ``make signoff SIGNOFF_FLAGS=--record``, ran in the main
checkout on layouts that ``make final views`` had built there, the release
at commit 424a1a2 and the derivative at commit 928018e, whose ECO stage
repairs setup where routing left it under the stage's margin. At 928018e
the release's ECO stage finds no such path, and its final DEF is the same
as at 424a1a2, byte for byte. The layouts were built at eight threads
(release) and four (derivative), and both sign-offs ran at eight, one
after the other. Both gave ``SIGNOFF PASS`` with every check, the kit's
extra DRC rules and the power goals included, and wrote the record in
``runs/signoff.csv``.

Commit handshake
----------------

The pclk side dropped its request as soon as the core's acknowledge came
back through the synchronizer. From then on the transfer lived only in
the core's acknowledge flop, which a core reset clears with the core's
configuration, so a core reset that fell after the acknowledge and before
the core saw the request fall lost the commit: STATUS.pending fell, no
request came back, and the core ran on the register defaults while the
registers read back the committed values.

The core now answers with two bits that change one at a time (taken
alone acknowledges, taken and withdrawn end the transfer, neither is a
core reset). The pclk side remembers that it dropped the request and
raises it again when it sees a core reset in place of the withdrawal, and
pending stays high until that take. Four flops were added. The
handshake's edge counts are otherwise unchanged.

The testbench's reset sweep now starts with a core reset alone, of the
minimum length, at every core clock offset of a commit transfer at five
clock pairs, each followed by a STATUS read on the second pclk edge after
the reset falls. Where that read shows pending, the core must end on the
committed matrix. The pending tracking and the sweep's check of a core
reset in a configuration transfer no longer accept a loss. On release
2.1's RTL the run fails at the first reset inside the window:

.. code-block:: text

   ERROR reset_sweep cycle 1361: drive of the beat taken at edge 1346, lane 0, field 0: expected 1791
   (current configuration), got 1000, pixel 0000003e8
   reset_sweep cycle 1364: the errors above: core reset 61.010 ns after the commit (core_clk 7.501 ns,
   pclk 20.0 ns), STATUS 00000003

With the repair the bench passes both designs (16 of 16 in the
sign-off's bench check), and the sign-off's gate-level simulation runs
the same sweep on the netlists.

Layout
------

Every RTL, constraint and flow change goes into this one layout of each
design:

* The lane screen holds the lane bands to 94% at placement (95% before).
  At 95% the new RTL left the release's lane 1 and the derivative's lane 2
  at 70.1% of their room, over the 70% limit. The bin-0 count cells that
  legalization pushes out of a full channel are taken back and legalized
  again, at most four times.
* The derivative's placement density is 0.635 (0.63 before). At 0.63 with
  the 94% screen the placer took one lane 1 multiplier cone (S12 to S13)
  to the north-east corner, and the placed slack was -0.446 ns against the
  flow's limit of -0.375 ns. At 0.635 its lanes place at 69.6 to 69.8%
  with +0.136 ns.
* The ECO stage buffers again every APB and pixel input whose port meets
  logic. In the derivative the timing repairs had taken out the port
  buffers of ``paddr[3]`` and ``paddr[5]``, which the sign-off's
  electrical check failed.
* A capture leaf that gets delay cells for the memory clock lead is driven
  by its own buffer type after them. The derivative's first record run
  failed the clocks check on it:

  .. code-block:: text

     FAIL  clocks       14 of 16 items passed, 1612 s
             fail slew/func/typ_1p20V_25C: 179.59 ps (at most 150), u_stats.gen_field[4].u_ram.read_data_q[15]$_DFF_P_/CLK; 64 of 11537 pins over

  Fields 1 and 4 of the derivative and field 0 of the release had a
  lead under 0.4 ns after the tree was built, and a ``sg13g2_dlygate4sd1_1``
  drove each of their capture leaves of eight flops. The release's worst
  clock slew there had been 134.76 ps.
* The ECO stage repairs setup where the routed layout is under its
  setup margin (0.05 ns) at the slow corner, and the cells that it sizes
  keep their new masters. With the capture leaves buffered, the
  derivative's routed layout read -0.252 ns in the stage's timing on lane
  1's multiplier inputs, where a ``sg13g2_xnor2_1`` drove 50 fF into
  ``gen_lane[1].u_lane.s01_product[5][25]`` with 0.67 ns of slew, and the
  sign-off failed it:

  .. code-block:: text

     FAIL  slack        41 of 42 items passed, 512 s
             fail setup/func/slow_1p08V_125C: -0.1826 ns (at least 0), gen_lane[1].u_lane.s00_pixel[26]$_DFF_P_/Q to gen_lane[1].u_lane.s01_product[5][25]$_DFF_P_/D; 28 of 23387 endpoints miss, by 1.446 ns in all

  The repair sized 255 cells and left +0.020 ns in the stage's timing:

  .. code-block:: text

     eco: setup repair sized 255 cells
     eco after  func  slow hold   0.283 u_stats.gen_field[1].read_bin_q[2]$_DFF_P_/SCD       setup   0.020 gen_lane[1].u_lane.s01_product[8][21]$_DFF_P_/D


Runs that did not count
-----------------------

* A first record run of the release, at the 95% lane screen, gave
  ``SIGNOFF PASS`` but failed the own checks of region utilization and of
  the floorplan targets (lane 1 at 70.1%), so the screen went to 94%.
* The release's next record run stopped its coverage and
  mutants with ``error run: [[extra_bench]]: there is no file
  build/ellsworth_cfa/saturation/model/cfa_model_pkg.sv``. Its build
  folder had been copied from another checkout with the saturation
  sources' stamp but without their folder. Make now builds that folder
  again whenever it is missing (commit 1a86a52).
* At commit 1a86a52 the release's record run gave ``SIGNOFF PASS`` (setup
  +0.147 ns, hold +0.108 ns, 96.948 mW), and the derivative's failed the
  clocks check on its capture leaves, as shown above. The fix changed the
  release's clock trees too, so both were run again.
* The derivative's record run at commit 424a1a2 failed the slack check,
  as shown above, and was stopped during its DRC.

Figures
-------

Against release 2.1's record (run 034), whose layouts are release 2.0's:

==========================  ================  ================  ================  ================
Figure                      Release 2.1       Release 3.0       Derivative 2.1    Derivative 3.0
==========================  ================  ================  ================  ================
setup, slow, func / shift   +0.243 / +16.720  +0.122 / +16.434  +0.265 / +16.656  +0.088 / +17.037
hold, fast, func / shift    +0.107 / +0.108   +0.103 / +0.107   +0.102 / +0.105   +0.105 / +0.105
power on the workload       97.583 mW         97.086 mW         99.857 mW         99.276 mW
wire length                 5,245,999 um      5,204,011 um      6,346,622 um      6,354,553 um
synthesized cells           95,713            95,707            122,460           122,332
registers                   9,578             9,582             11,414            11,418
placed cells                110,837           109,963           139,426           140,626
spare cells                 1,034             1,001             1,298             1,298
lane bands at placement     69.5 to 69.7%     69.4 to 69.5%     69.7 to 69.9%     69.6 to 69.8%
worst clock slew, typical   n/a               56 ps             n/a               67 ps
IR drop                     0.120%            0.131%            0.100%            0.105%
==========================  ================  ================  ================  ================

Release 2.1's synthesized cells are those of its patched RTL; its layouts
keep release 2.0's placed cells, registers and spares. Release 3.0's
registers are 9,582 and 11,418 because the handshake adds four flops. The
worst clock slew was not taken from release 2.1's reports.

The release's worst setup path is ``gen_lane[1].u_lane.s00_pixel[27]`` to
``gen_lane[1].u_lane.s01_product[2][25]``, and its thinnest hold
``u_stats.gen_field[4].write_bin_q[2]`` to the memory's ``B_ADDR[2]`` at
the fast corner. The derivative's worst setup path is
``gen_lane[1].u_lane.s00_pixel[28]`` to
``gen_lane[1].u_lane.s01_product[8][21]`` (+0.088 ns), and its thinnest
hold ``u_stats.gen_field[1].access_bin_q[2]`` to the scan input of
``read_bin_q[2]`` (+0.105 ns in both modes). The derivative's views read
back -0.025 ns of hold on ``tbl_order[0]`` at the fast corner, where the
block's sign-off reads 0.178 ns. The read-back check lists it and does not
fail on it, and the verification document gives it as a weakness.

Sign-off
--------

The release (``make`` ran 40 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 335 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  power        4 of 4 items passed, 757 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1994 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 80 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record

The derivative (``make`` ran 51 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 406 s
   PASS  power        4 of 4 items passed, 655 s
   PASS  clocks       16 of 16 items passed, 676 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  drc          3 of 3 items passed, 2577 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 102 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC ran the kit's 862 rules on each GDS, the extra ones included,
without a marker. Every own check passed in both runs, with its failing
case failing, the count saturation run on the RTL and on the final
netlist among them (137,369 cycles). The sign-off's bench, coverage and
gate-level simulation ran the commit reset sweep on the RTL and on the
synthesized and final netlists. Coverage is 99.3% of lines and 97.5% of
branches in both designs, and 29 of 30 mutants and 18 of 20 control
mutants are caught, with the same three survivors in the analysis engine
as before.

Pictures
--------

``036-placed.png`` and ``036-x4-placed.png`` show the placed layouts with
each lane and unit in its own color, and ``036-routed.png`` and
``036-x4-routed.png`` the routed ones.

Open
----

The release runs of release 3.0 (``make release`` of each design from a
fresh checkout with empty build folders, against this record) were not
part of this run. Run 037 made them, at commit 9aec594.
