Run 035: release 2.1
====================

Release 2.1 is commit 268bd83. ``make release`` of ``ellsworth_cfa_eco2``
and ``ellsworth_cfa_x4_eco2`` ran there, each in a fresh checkout with
empty build and home folders, at the thread counts of their record runs
(eight and four). Each rebuilt release 2.0 from main, held its final DEF
to run 033's hash, ran the ECO stage, the finish, the views, every own
check, the whole sign-off with the release bars and the checks that read
its results. The derivative's layout and views were built while the
release's sign-off ran; its ``make release`` then ran in the same
checkout after the release's had ended, so only one sign-off ran at a
time.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 415 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 87 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_eco2: 32 passed; not applicable: rebuilt, levels
   make rc=0 elapsed 1974 s

   PASS  frozen       11 of 11 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  lvs          10 of 10 items passed, 2166 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 115 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4_eco2: 32 passed; not applicable: rebuilt, levels
   make rc=0 elapsed 2965 s

The derivative's layout and views took 9 minutes before its ``make
release``. Every own check, the view read-back and its failing cases
passed in both runs, and ``signoff/pending`` did not exist. Each run's
``report.json`` gives the figures of its record run, but the RTL
simulation's run time.

Both ECO designs' final DEFs equal those of the record runs (run 034)
byte for byte, as do the tables of spares and nets below.

Base check
----------

.. code-block:: text

   PASS base layout: build/ellsworth_cfa/final/ellsworth_cfa.def is release 2.0's
   PASS base layout: build/ellsworth_cfa_x4/final/ellsworth_cfa_x4.def is release 2.0's

Frozen check
------------

The sign-off's frozen check held each ECO layout to release 2.0's final
DEF, keeping the ports, base layers, placement, clock tree, pins, pin
order and outline, with TopVia1, TopMetal1, TopVia2 and TopMetal2 frozen
and nothing excepted:

=============  ========  ==========
Figure         Release   Derivative
=============  ========  ==========
items passed   11 of 11  11 of 11
cells added    0         0
cells removed  0         0
cells moved    0         0
cells resized  0         0
nets rerouted  95        82
=============  ========  ==========

Mask layers
-----------

``make layer-changes`` compares each ECO's final DEF with release 2.0's:

.. code-block:: text

   layer changes: 110652 nets, 93 with new or changed pins, 95 with changed wires, 0 removed
   layer changes: mask layers that differ: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   layer changes: supply grid the same, pins the same

   layer changes: 139050 nets, 82 with new or changed pins, 82 with changed wires, 0 removed
   layer changes: mask layers that differ: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   layer changes: supply grid the same, pins the same

Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 is release
2.0's. Metal1 differs only where a new wire reaches a cell pin through
Via1. The 93 nets of the release are the 41 new ones, the 32 count bits,
the two events and the 18 tie nets that lost loads; the router also moved
the wires of two other nets (``_061682_`` and
``u_stats.gen_field[5].write_bin_q[0]``). The derivative's 82 are its 34
new nets, 32 count bits, two events and 14 tie nets.

Spares used
-----------

The release's 41, by count and level of the detector (``l1`` the NAND2 on
bit pairs up to ``l4`` the last NOR2), the enable's inverter and NOR2, and
the buffers:

========================  =====  ======  =======  =======  ========================
Spare                     Kind   Region  x um     y um     Role
========================  =====  ======  =======  =======  ========================
``spare_lane0_nor2_04``   nor2   lane0   1309.44  629.37   length_error.enable
``spare_lane0_inv_04``    inv    lane0   1302.72  629.37   length_error.inv
``spare_ch2_nand2_08``    nand2  ch2     1431.36  1105.65  length_error.l1_0
``spare_ch2_nand2_07``    nand2  ch2     1428.48  1105.65  length_error.l1_1
``spare_ch2_nand2_04``    nand2  ch2     1380.48  897.75   length_error.l1_2
``spare_ch2_nand2_02``    nand2  ch2     1421.76  818.37   length_error.l1_3
``spare_lane0_nand2_02``  nand2  lane0   1304.16  784.35   length_error.l1_4
``spare_lane0_nand2_07``  nand2  lane0   1224.48  784.35   length_error.l1_5
``spare_ch2_nand2_03``    nand2  ch2     1383.36  897.75   length_error.l1_6
``spare_ch2_nand2_01``    nand2  ch2     1419.36  822.15   length_error.l1_7
``spare_ch2_nor2_08``     nor2   ch2     1431.84  1098.09  length_error.l2_0
``spare_ch2_nor2_03``     nor2   ch2     1388.16  897.75   length_error.l2_1
``spare_ch2_buf_02``      buf    ch2     1397.28  901.53   length_error.l2_1 buffer
``spare_lane0_nor2_01``   nor2   lane0   1307.04  784.35   length_error.l2_2
``spare_lane0_buf_01``    buf    lane0   1312.80  776.79   length_error.l2_2 buffer
``spare_ch2_nor2_04``     nor2   ch2     1393.44  901.53   length_error.l2_3
``spare_ch2_nand2_06``    nand2  ch2     1429.44  1219.05  length_error.l3_0
``spare_ch2_nand2_05``    nand2  ch2     1426.56  1219.05  length_error.l3_1
``spare_ch2_nor2_05``     nor2   ch2     1431.36  1222.83  length_error.l4_0
``spare_ch2_buf_03``      buf    ch2     1445.76  1226.61  length_error.l4_0 buffer
``spare_lane0_nor2_08``   nor2   lane0   1226.40  780.57   overrun.enable
``spare_lane0_inv_08``    inv    lane0   1230.24  780.57   overrun.inv
``spare_lane0_nand2_03``  nand2  lane0   1300.32  633.15   overrun.l1_0
``spare_lane0_nand2_04``  nand2  lane0   1300.32  629.37   overrun.l1_1
``spare_lane0_nand2_05``  nand2  lane0   1031.04  776.79   overrun.l1_2
``spare_lane0_nand2_06``  nand2  lane0   1028.16  776.79   overrun.l1_3
``spare_lane0_nand2_01``  nand2  lane0   1301.28  784.35   overrun.l1_4
``spare_lane0_nand2_08``  nand2  lane0   1232.64  780.57   overrun.l1_5
``spare_lane0_nand2_10``  nand2  lane0   1026.72  629.37   overrun.l1_6
``spare_lane0_nand2_09``  nand2  lane0   1018.56  625.59   overrun.l1_7
``spare_lane0_nor2_03``   nor2   lane0   1297.44  629.37   overrun.l2_0
``spare_lane0_buf_02``    buf    lane0   1313.28  621.81   overrun.l2_0 buffer
``spare_lane0_nor2_05``   nor2   lane0   1025.28  776.79   overrun.l2_1
``spare_lane0_nor2_07``   nor2   lane0   1227.36  784.35   overrun.l2_2
``spare_lane0_buf_04``    buf    lane0   1221.12  784.35   overrun.l2_2 buffer
``spare_lane0_nor2_09``   nor2   lane0   1026.72  633.15   overrun.l2_3
``spare_lane0_buf_05``    buf    lane0   1031.52  636.93   overrun.l2_3 buffer
``spare_ch1_nand2_02``    nand2  ch1     820.80   818.37   overrun.l3_0
``spare_ch1_nand2_01``    nand2  ch1     811.68   818.37   overrun.l3_1
``spare_ch1_nor2_01``     nor2   ch1     817.92   818.37   overrun.l4_0
``spare_ch1_buf_01``      buf    ch1     831.84   818.37   overrun.l4_0 buffer
========================  =====  ======  =======  =======  ========================

The derivative's 34:

======================  =====  ======  =======  =======  ===================
Spare                   Kind   Region  x um     y um     Role
======================  =====  ======  =======  =======  ===================
``spare_ne_nor2_163``   nor2   ne      2258.88  973.35   length_error.enable
``spare_ne_inv_164``    inv    ne      2257.92  969.57   length_error.inv
``spare_ne_nand2_68``   nand2  ne      2348.64  1048.95  length_error.l1_0
``spare_ne_nand2_67``   nand2  ne      2350.56  1052.73  length_error.l1_1
``spare_ne_nand2_36``   nand2  ne      2310.24  1011.15  length_error.l1_2
``spare_ne_nand2_35``   nand2  ne      2313.12  1011.15  length_error.l1_3
``spare_ne_nand2_95``   nand2  ne      2349.12  1094.31  length_error.l1_4
``spare_ne_nand2_75``   nand2  ne      2265.12  931.77   length_error.l1_5
``spare_ne_nand2_72``   nand2  ne      2389.92  973.35   length_error.l1_6
``spare_ne_nand2_71``   nand2  ne      2387.04  973.35   length_error.l1_7
``spare_ne_nor2_67``    nor2   ne      2351.52  1048.95  length_error.l2_0
``spare_ne_nor2_35``    nor2   ne      2309.28  1014.93  length_error.l2_1
``spare_ne_nor2_55``    nor2   ne      2268.96  1094.31  length_error.l2_2
``spare_ne_nor2_71``    nor2   ne      2392.80  973.35   length_error.l2_3
``spare_ne_nand2_133``  nand2  ne      2232.48  1052.73  length_error.l3_0
``spare_ne_nand2_56``   nand2  ne      2268.96  1090.53  length_error.l3_1
``spare_ne_nor2_133``   nor2   ne      2238.24  1052.73  length_error.l4_0
``spare_ne_nor2_164``   nor2   ne      2272.80  973.35   overrun.enable
``spare_ne_inv_163``    inv    ne      2265.12  969.57   overrun.inv
``spare_ne_nand2_164``  nand2  ne      2260.32  969.57   overrun.l1_0
``spare_ne_nand2_163``  nand2  ne      2258.40  977.13   overrun.l1_1
``spare_ne_nand2_121``  nand2  ne      2351.52  969.57   overrun.l1_2
``spare_ne_nand2_134``  nand2  ne      2235.36  1052.73  overrun.l1_3
``spare_ne_nand2_174``  nand2  ne      2225.28  973.35   overrun.l1_4
``spare_ne_nand2_173``  nand2  ne      2220.48  973.35   overrun.l1_5
``spare_ne_nand2_122``  nand2  ne      2354.40  969.57   overrun.l1_6
``spare_ne_nand2_76``   nand2  ne      2270.88  931.77   overrun.l1_7
``spare_ne_nor2_173``   nor2   ne      2228.16  973.35   overrun.l2_0
``spare_ne_nor2_174``   nor2   ne      2231.04  973.35   overrun.l2_1
``spare_ne_nor2_158``   nor2   ne      2194.56  973.35   overrun.l2_2
``spare_ne_nor2_75``    nor2   ne      2268.00  931.77   overrun.l2_3
``spare_ne_nand2_158``  nand2  ne      2184.00  973.35   overrun.l3_0
``spare_ne_nand2_157``  nand2  ne      2186.88  973.35   overrun.l3_1
``spare_ne_nor2_157``   nor2   ne      2191.68  973.35   overrun.l4_0
======================  =====  ======  =======  =======  ===================

Spares left
-----------

By region and kind, after release 2.1. No spare flop or MUX2 was used.

======  ====  =====  ====  ====  ===  ====
Region  inv   nand2  nor2  mux2  buf  flop
======  ====  =====  ====  ====  ===  ====
lane0   8     0      3     5     1    5
ch0     10    10     10    5     5    5
ch1     10    8      9     5     4    5
ch2     10    2      6     5     3    5
ne      148   148    148   74    74   74
======  ====  =====  ====  ====  ===  ====

The derivative's:

======  ====  =====  ====  ====  ===  ====
Region  inv   nand2  nor2  mux2  buf  flop
======  ====  =====  ====  ====  ===  ====
ch0     12    12     12    6     6    6
ch1     14    14     14    7     7    7
ch2     18    18     18    9     9    9
ne      190   172    180   96    96   96
======  ====  =====  ====  ====  ===  ====

New nets
--------

Routed length and layers of each new net of the release (5,350 um in
all):

===================================  ====  =========  ======================================================
Net                                  Pins  Length um  Layers
===================================  ====  =========  ======================================================
``eco2_length_error_enable``         2     56.5       Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_length_error_inv``            2     6.6        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_0``           2     6.8        Metal2, Via1
``eco2_length_error_l1_1``           2     10.0       Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_2``           2     7.8        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_3``           2     114.5      Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_length_error_l1_4``           2     3.0        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_5``           2     90.6       Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_6``           2     12.1       Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_7``           2     104.6      Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_length_error_l2_0``           2     126.9      Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_length_error_l2_1``           2     13.0       Metal2, Metal3, Via1, Via2
``eco2_length_error_l2_1_buffered``  2     359.2      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l2_2``           2     11.1       Metal2, Metal3, Via1, Via2
``eco2_length_error_l2_2_buffered``  2     601.4      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l2_3``           2     419.1      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l3_0``           2     6.5        Metal2, Metal3, Via1, Via2
``eco2_length_error_l3_1``           2     9.7        Metal2, Metal3, Via1, Via2
``eco2_length_error_l4_0``           2     17.3       Metal2, Metal3, Via1, Via2
``eco2_length_error_l4_0_buffered``  2     759.1      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_enable``              2     196.4      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_inv``                 2     4.5        Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_0``                2     7.6        Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_1``                2     2.9        Metal2, Via1
``eco2_overrun_l1_2``                2     7.0        Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_3``                2     2.9        Metal2, Via1
``eco2_overrun_l1_4``                2     78.0       Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_overrun_l1_5``                2     9.1        Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_6``                2     3.8        Metal2, Via1
``eco2_overrun_l1_7``                2     13.8       Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_0``                2     23.1       Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_0_buffered``       2     689.2      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_l2_1``                2     248.0      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_l2_2``                2     6.0        Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_2_buffered``       2     444.4      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_l2_3``                2     8.0        Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_3_buffered``       2     404.3      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_l3_0``                2     3.0        Metal2, Metal3, Via1, Via2
``eco2_overrun_l3_1``                2     6.9        Metal2, Metal3, Via1, Via2
``eco2_overrun_l4_0``                2     15.3       Metal2, Metal3, Via1, Via2
``eco2_overrun_l4_0_buffered``       2     439.8      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
===================================  ====  =========  ======================================================

The derivative's (1,904 um in all):

============================  ====  =========  ======================================================
Net                           Pins  Length um  Layers
============================  ====  =========  ======================================================
``eco2_length_error_enable``  2     104.7      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_inv``     2     3.0        Metal2, Via1
``eco2_length_error_l1_0``    2     4.0        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_1``    2     5.9        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_2``    2     3.9        Metal2, Via1
``eco2_length_error_l1_3``    2     6.2        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_4``    2     82.4       Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l1_5``    2     174.3      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l1_6``    2     4.5        Metal2, Metal3, Via1, Via2
``eco2_length_error_l1_7``    2     6.4        Metal2, Metal3, Via1, Via2
``eco2_length_error_l2_0``    2     127.9      Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_length_error_l2_1``    2     113.8      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l2_2``    2     3.9        Metal2, Via1
``eco2_length_error_l2_3``    2     242.2      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_length_error_l3_0``    2     6.9        Metal2, Metal3, Via1, Via2
``eco2_length_error_l3_1``    2     67.6       Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_length_error_l4_0``    2     101.5      Metal2, Metal3, Via1, Via2
``eco2_overrun_enable``       2     39.7       Metal2, Metal3, Via1, Via2
``eco2_overrun_inv``          2     10.8       Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_0``         2     35.9       Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_1``         2     34.1       Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_2``         2     125.0      Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
``eco2_overrun_l1_3``         2     83.3       Metal2, Metal3, Metal4, Via1, Via2, Via3
``eco2_overrun_l1_4``         2     32.8       Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_5``         2     26.2       Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_6``         2     122.3      Metal2, Metal3, Via1, Via2
``eco2_overrun_l1_7``         2     4.5        Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_0``         2     47.8       Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_1``         2     52.9       Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_2``         2     8.3        Metal2, Metal3, Via1, Via2
``eco2_overrun_l2_3``         2     122.3      Metal2, Metal3, Via1, Via2
``eco2_overrun_l3_0``         2     9.2        Metal2, Metal3, Via1, Via2
``eco2_overrun_l3_1``         2     6.0        Metal2, Metal3, Via1, Via2
``eco2_overrun_l4_0``         2     83.6       Metal2, Metal3, Via1, Via2
============================  ====  =========  ======================================================

Slack of the new paths
----------------------

The stage's timing on the extraction scaled per corner, in ns, setup /
hold, into each clock gate's enable, through the event's inverter and
through the detector. Shift mode reads the same hold and 32.5 ns more
setup.

============  ============  ======  ==============  ==============  ==============
Design        Count         Corner  Enable          Event           Detector
============  ============  ======  ==============  ==============  ==============
release       overrun       slow    4.196 / 1.230   5.549 / 1.230   4.196 / 1.971
release       overrun       fast    6.138 / 0.438   6.637 / 0.438   6.138 / 0.714
release       length error  slow    4.006 / 1.179   5.793 / 1.179   4.006 / 2.083
release       length error  fast    6.052 / 0.424   6.711 / 0.424   6.052 / 0.766
derivative    overrun       slow    5.105 / 1.037   5.926 / 1.037   5.105 / 1.350
derivative    overrun       fast    6.457 / 0.362   6.768 / 0.362   6.457 / 0.496
derivative    length error  slow    5.002 / 1.160   5.449 / 1.160   5.002 / 1.445
derivative    length error  fast    6.422 / 0.388   6.607 / 0.388   6.422 / 0.527
============  ============  ======  ==============  ==============  ==============

The sign-off's worst paths of both designs lie elsewhere, as in release
2.0.

Sign-off figures against release 2.0's release runs (run 033):

==========================  ================  ================  ================  ================
Figure                      Release 2.0       Release 2.1       Derivative 2.0    Derivative 2.1
==========================  ================  ================  ================  ================
setup, slow, func / shift   +0.243 / +16.721  +0.243 / +16.720  +0.265 / +16.656  +0.265 / +16.656
hold, fast, func / shift    +0.106 / +0.110   +0.107 / +0.108   +0.102 / +0.105   +0.102 / +0.105
power on the workload       97.569 mW         97.583 mW         99.857 mW         99.857 mW
static IR drop              0.120%            0.120%            0.100%            0.100%
wire length                 5,232,206 um      5,245,999 um      6,343,563 um      6,346,622 um
DRC markers, release bars   0                 0                 0                 0
==========================  ================  ================  ================  ================

.. image:: 034-spares.png
   :width: 600

The release's ECO: used spares red, new nets yellow as routed, the spares
left green (``make eco-picture``). The picture of this run's layout is
byte for byte run 034's, so it is not stored again. The derivative's is
``034-x4-spares.png``.

Views
-----

``make views`` wrote the GDS, the LEF abstract, the Liberty views of both
modes at the slow and fast corners, the netlist, the SPEF and the SDC of
each ECO layout, and ``make view-readback`` read them back in both modes
at both corners with no negative slack. The LEF, Liberty views, netlist,
SPEF and read-back tables equal the record runs' byte for byte, and the
GDS has the same hash once its time stamps are zeroed. Against release
2.0, the LEF's pins are the same and its obstructions differ only where
new wires fill gaps. The release's read-back at the fast corner in
functional mode:

.. code-block:: text

   interface      ports   read-back setup                block setup                     read-back hold                 block hold
   s_axis_        in        3.074 at s_axis_tvalid         3.233 at s_axis_tvalid          0.298 at s_axis_tvalid         0.114 at s_axis_tvalid
   m_axis_ tbl_   out       2.934 at tbl_duration[111]     2.901 at tbl_duration[111]      0.015 at m_axis_tdata[133]     0.211 at tbl_order[14]
   APB            in        8.360 at penable               8.479 at penable                0.184 at pwdata[8]             0.113 at pwdata[11]
   APB            out       9.754 at prdata[8]             9.803 at prdata[8]              0.101 at prdata[23]            0.160 at prdata[23]

The thinnest output hold read back is 0.015 ns, against 0.022 ns in
release 2.0; the derivative's stays at 0.022 ns on ``tbl_order[4]``.

Not done
--------

* The release bars leave out the kit's extra DRC rules at this size. They
  ran on the same ECO layouts in the record runs (run 034) without a
  marker.
* The kit's density rules were not run, since the block carries no fill.
