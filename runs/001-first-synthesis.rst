Run 001: first synthesis and the choice of LANES
================================================

The whole RTL at commit 873fef3 was synthesized at the slow corner
(1.08 V, 125 C) with the technology LEF, registers kept by name and stored
uninverted, and the functional SDC, once for each value of ``LANES``. The
logic cells below are the sign-off's own count of the synthesized netlist
(``size`` check, buffers and ties aside).

=====  ===========  ===========  =========  ==================  ===============
LANES  Cells        Logic cells  Registers  Area incl. macros   Estimated slack
=====  ===========  ===========  =========  ==================  ===============
4      123,041      120,120      11,177     2.666 mm2           +0.15 ns
3      95,520       93,933       9,341      2.325 mm2           +0.06 ns
2      68,232       67,118       7,499      1.996 mm2           +0.07 ns
=====  ===========  ===========  =========  ==================  ===============

One lane comes to about 26,700 cells against the plan's estimate of
22,000, because each lane holds 24 multipliers (nine in the matrix, four
in each reciprocal and share path, seven gain products) and these set its
size. At four lanes the block is 15,120 logic cells above the planned
105,000, and at three it is 11,067 below, so ``LANES`` is set to 3, the
value nearest the plan as the architecture's sizing rule and the design
review (finding 11) require.

Consequences
------------

* The ports narrow to ``s_axis_tdata[107:0]`` and ``m_axis_tdata[251:0]``.
* The throughput is three pixels per core clock. At 133.3125 MHz the block
  serves 3840 x 2160 at up to 45 Hz with reduced blanking, instead of 60 Hz.
* The specification's locked throughput goal of 4.0 pixels per cycle was
  written for four lanes, while the throughput goal follows ``LANES``. The
  goal is listed in ``signoff/pending`` with this reason.
* The beat count restarts on every line, so with 1280 beats a line every
  column is still sampled once in every three lines (design review case 16).

What was not run
----------------

The estimates of slack are synthesis' own, before placement, scan and OCV.
