Run 038: release 3.1's layouts and record runs
==============================================

Release 3.1 lays out both designs again from main, with the commit
handshake's pending mended and the ECO stage's repairs aimed above the
setup margin by a wire allowance. The record runs, ``make signoff
SIGNOFF_FLAGS=--record``, ran in the main checkout at commit a9c076d on
layouts that ``make final views`` had built there, at eight threads
(release) and four (derivative), and both sign-offs ran at eight, one
after the other. Both gave ``SIGNOFF PASS`` with every check, the kit's extra DRC rules
and the power goals included, and wrote the record in ``runs/signoff.csv``.

Commit handshake
----------------

The core answers a commit with two bits, taken and withdrawn. They change
one at a time, except that a core reset after a completed transfer clears
both at once. Each bit crosses on its own path, up to the 7.5 ns crossing
bound apart, and each first synchronizer flop resolves on its own, so the
pclk side could see taken alone for one cycle. That reads as the
acknowledge, and pending included the bare synchronized acknowledge, so
STATUS.pending rose for one pclk period with no commit, and a
configuration or CONTROL write in that period was refused. In release 3.0
the plain RTL synchronizer never shows it, because both bits of a crossing
arrive together in simulation.

The pclk side now takes the acknowledge only while its request is up, and
pending is the request or the return phase. While the request is up, a
false acknowledge from that fall drops the request for one cycle, and the
core reset that the synchronizer shows next raises it again while the core
is still in reset. After an APB reset of the minimum length the core has
withdrawn any acknowledge before the pclk side leaves reset, so the bare
term served nothing else. The handshake's edge counts are unchanged, and
the pclk side has one gate less. The locked testbench, with its commit
reset sweep, passes the mended RTL of both designs (16 of 16 in the
sign-off's bench check) and its netlists (gate-level simulation).

A bench of the unit alone (``make handshake-check``, verification
document, Commit handshake) puts a synchronizer model in place of
``cfa_sync``, with each bit on its own random delay of up to 7.5 ns and a
random outcome where the input moved less than 0.1 ns before the edge. It
passes the mended unit on seeds 1 to 4 and fails release 3.0's on each:

.. code-block:: text

   HANDSHAKE PASS seed=1: 1394 commits, 1312 core resets (932 in the window, 161 with split answer samples), 49 APB resets
   caught handshake_bare_acknowledge on seed 1: HANDSHAKE ERROR pending: rose on the last pclk edge with no commit (11430.000 ns)

The specification's Configuration section now counts the earliest take
from the pclk edge that completes the CONTROL write, and after a core
reset from the first edge that accepts a beat. Both designs already
behaved so.

Layout
------

The first build of the new layouts failed the release's ECO stage:

.. code-block:: text

   eco before func  slow hold   0.203 gen_lane[0].u_lane.gain_copy[37]$_DFF_PP0_/SCD       setup   0.101 gen_lane[1].u_lane.s08_y1_secondary[14]$_DFF_P_/D
   eco after  func  slow hold   0.265 gen_lane[0].u_lane.gen_marker.s02_user$_DFF_P_/SCD   setup   0.043 gen_lane[2].u_lane.s02_sum[2][17]$_DFF_P_/D
   FAIL eco: func setup 0.043 ns at the slow corner, under the margin of 0.05 ns

Routing left the release 0.101 ns of setup, so the power recovery sized
2,418 cells down until setup stood at the 0.05 ns margin in the stage's
timing. It took six ``sg13g2_a21oi_2`` of lane 2's adder path from
``s01_product[8][1]`` to ``s02_sum[2][17]`` down to ``sg13g2_a21oi_1``
(0.465 ns of slack after routing), and left the path at 0.081 ns, 1 ps
over the floor under which cells get their start masters back (margin
plus 30 ps). The stage times its repairs on the routed wires, and the
route at its end gave the changed nets new wires, which took 38 ps from
that path. The derivative's stage passed at 0.011 ns only because routing
had left it at -0.041 ns. Its setup repair had aimed at the margin and the
new wires took 41 ps.

The stage's power recovery, setup repair and restore floor now aim at the
setup margin plus ``ECO_WIRE_ALLOWANCE`` (0.06 ns), and its verdict stays
at the margin. On the final layouts below, the release's routing left
setup under that aim, so its stage repaired setup (21 cells) and resized
44 cells in all, ending at 0.117 ns in its own timing after the route.
The derivative's stage sized 2,240 cells down for power and ended at
0.123 ns.

The clock tree stage puts delay cells on the capture leaves of a memory
whose read-capture lead falls short, and it aimed at the 0.4 ns limit on
placement parasitics. Routing took up to 60 ps from those leads, and the
derivative's first record run failed its own clock report on field 3:

.. code-block:: text

   FAIL lead u_stats.gen_field[3].u_ram.u_macro: A_CLK 2.477 ns, first capture clock 2.853 ns, lead 0.376 ns (at least 0.4 at the slow corner)

It had 0.409 ns at the tree stage. The release's field 5 had gone from
0.461 ns to 0.401 ns. The stage now aims at 0.47 ns, and the routed leads
are 0.483 to 0.781 ns in the release and 0.497 to 0.776 ns in the
derivative at the slow corner.

Runs that did not count
-----------------------

* The first build of the new layouts, at commit f605eba, failed the
  release's ECO stage as shown above and was stopped there. The
  derivative's layout of that build reached GDS with 0.011 ns in the
  stage's timing and was not signed off.
* At commit daf7889, with the wire allowance, the release's record run
  gave ``SIGNOFF PASS ellsworth_cfa: 30 passed`` (setup +0.145 ns, hold
  +0.104 ns, 97.452 mW) with every own check passing, its field 5 lead at
  0.401 ns. The derivative's record run failed its clock report as shown
  above and was stopped before its sign-off began. The lead fix changed
  the release's clock trees too, so both were run again.

Figures
-------

Against release 3.0's record (run 036):

==========================  ================  ================  ================  ================
Figure                      Release 3.0       Release 3.1       Derivative 3.0    Derivative 3.1
==========================  ================  ================  ================  ================
setup, slow, func / shift   +0.122 / +16.434  +0.185 / +16.207  +0.088 / +17.037  +0.213 / +17.291
hold, fast, func / shift    +0.103 / +0.107   +0.106 / +0.108   +0.105 / +0.105   +0.108 / +0.108
power on the workload       97.086 mW         97.760 mW         99.276 mW         100.032 mW
wire length                 5,204,011 um      5,291,974 um      6,354,553 um      6,431,864 um
synthesized cells           95,707            95,597            122,332           122,304
registers                   9,582             9,582             11,418            11,418
placed cells                109,963           111,869           140,626           140,334
spare cells                 1,001             1,012             1,298             1,287
lane bands at placement     69.4 to 69.5%     69.4 to 69.5%     69.6 to 69.8%     69.6 to 69.8%
worst clock slew, typical   56 ps             57 ps             67 ps             56 ps
IR drop                     0.131%            0.114%            0.105%            0.099%
==========================  ================  ================  ================  ================

The release's worst setup path is ``u_analysis.field_q[2]`` to
``u_analysis.order_q[5]``, and its thinnest hold
``u_stats.gen_field[6].write_bin_q[1]`` to the memory's ``B_ADDR[1]`` at
the fast corner. Its views read back -0.006 ns of hold on
``m_axis_tdata[79]`` at the fast corner, where the block's sign-off reads
0.221 ns on that port. The derivative's worst setup path is
``gen_lane[1].u_lane.s00_pixel[15]`` to
``gen_lane[1].u_lane.s01_product[1][27]``, and its thinnest hold
``u_stats.gen_field[6].read_far_q`` to the scan input of ``read_made_q``
(+0.108 ns in both modes). Its views read back -0.007 ns of hold on
``tbl_order[15]`` at the fast corner, against at least 0.186 ns on the
outputs in the block's sign-off.

Sign-off
--------

The release (``make`` ran 44 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 448 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  power        4 of 4 items passed, 807 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  drc          3 of 3 items passed, 2233 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 79 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa: 30 passed; not applicable: frozen, rebuilt, levels, record

The derivative (``make`` ran 51 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 493 s
   PASS  power        4 of 4 items passed, 614 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 2572 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 93 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ellsworth_cfa_x4: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC ran the kit's 862 rules on each GDS, the extra ones included,
without a marker. Every own check passed in both runs, with its failing
case failing, the handshake bench and its planted fault among them.
Coverage is 99.3% of lines and 97.5% of branches in both designs, and 29
of 30 mutants and 18 of 20 control mutants are caught, with the same three
survivors in the analysis engine as before. The sign-off's rtl check rests
1,481 of 31,353 compare points of the release on random simulation.

Pictures
--------

``038-placed.png`` and ``038-x4-placed.png`` show the placed layouts with
each lane and unit in its own color, and ``038-routed.png`` and
``038-x4-routed.png`` the routed ones.

Open
----

The release runs of release 3.1 (``make release`` of each design from a
fresh checkout with empty build folders, against this record) were not
part of this run. Run 039 made them, at commit 6eb7cce.
