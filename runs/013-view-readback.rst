Run 013: the hand-off views read back as the chip will
=======================================================

``make view-readback CHECK_ONLY=1`` was run with ``VIEWS`` and
``SIGNOFF_OUT`` set to the views and sign-off results of the run 012
layout. At each corner, in a session of its own, the technology LEF, the
block's LEF and the block's Liberty view were read, the block was placed
once in a wrapper and timed at the specification's functional clocks,
uncertainties, port budgets, driver and load, with propagated clocks and
the 5% derates. Every view was present, both Liberty views linked, and the
611 signal pins agreed between the LEF and each Liberty view in name,
direction and width. ``make view-readback-fails`` ended the read-back on
a copy of the fast view without ``pready``:

.. code-block:: text

   FAIL port pready: output in the LEF, not in the fast Liberty
   FAIL view read-back at the fast corner: 1 failed

The chip's registers are taken to be clocked with the block's latest
register, so every budget counts from the Liberty's longest clock tree
path. To separate the models from the parasitics, the block's own layout
was also timed once with its SDC on the views' SPEF, in a session that is
not part of the flow.

Worst boundary slack in ns. The block's sign-off column is its worst
endpoint whose path starts or ends at a port of the interface.

==============  ===  =====  =========  ==================  ===============
Interface       Dir  Check  Read-back  Block, views' SPEF  Block, sign-off
==============  ===  =====  =========  ==================  ===============
slow corner
s_axis\_        in   setup  1.851      1.854               1.684
s_axis\_        in   hold   0.579      0.410               0.370
m_axis\_ tbl\_  out  setup  1.263      1.131               1.013
m_axis\_ tbl\_  out  hold   0.231      0.271               0.442
APB             in   setup  4.341      4.329               3.794
APB             in   hold   0.515      0.424               0.435
APB             out  setup  8.898      8.838               8.747
APB             out  hold   0.386      0.404               0.491
test            in   setup  -1.509     3.366               3.174
test            in   hold   0.592      0.423               0.429
test            out  setup  4.030      3.897               3.868
test            out  hold   0.375      0.415               0.605
fast corner
s_axis\_        in   setup  3.284      3.303               3.327
s_axis\_        in   hold   0.201      0.112               0.119
m_axis\_ tbl\_  out  setup  2.625      2.563               2.673
m_axis\_ tbl\_  out  hold   0.065      0.119               0.141
APB             in   setup  7.974      7.966               8.079
APB             in   hold   0.172      0.137               0.135
APB             out  setup  9.787      9.765               9.828
APB             out  hold   0.123      0.126               0.148
test            in   setup  -0.781     4.594               4.598
test            in   hold   0.202      0.113               0.121
test            out  setup  4.796      4.724               4.780
test            out  hold   0.126      0.180               0.204
==============  ===  =====  =========  ==================  ===============

Clock latency in ns. The Liberty's clock tree paths are taken at the
block's clock pin behind the specification's driver. The clock report's
register arrivals carry the 5% late derate, the Liberty's do not.

========  ======  =================  =======================  ====================
Clock     Corner  Liberty, min-max   Clock report             Sign-off, min-max
========  ======  =================  =======================  ====================
core_clk  slow    1.021 to 1.747     memories 1.071, flops    1.658 to 1.866
                                     up to 1.830              (mean 1.754)
pclk      slow    1.012 to 1.091     1.060 to 1.133           1.071 to 1.131
core_clk  fast    0.443 to 0.763     memories 0.465, flops    0.719 to 0.807
                                     up to 0.799              (mean 0.766)
pclk      fast    0.436 to 0.465     0.453 to 0.480           0.440 to 0.491
========  ======  =================  =======================  ====================

Most of the gap between the read-back and the sign-off at the slow corner
is in the parasitics. The views are written from the flow's extraction,
while the sign-off extracts the layout again with its own via resistances
and wire corners. On the views' SPEF the block's own figures move to within
0.02 ns of the read-back on the setup of every input but ``scan_in[11]``.

The rest comes from where the budgets count from. The block counts them
from the derated arrival at one reference register near the mean, and
credits output paths with the clock path that they share with it. The
read-back counts them from the Liberty's longest clock tree path, without
derate or shared-path credit. Output setup therefore reads up to 0.13 ns
better and input hold up to 0.17 ns better, while output hold reads up to
0.054 ns tighter. On ``s_axis_tvalid`` the model's setup and hold arcs are
within 0.03 ns of the layout's paths. Its clock-to-output arcs are written without the block's derates,
and with the wrapper's 5% derates they match the layout within 3 ps
(``m_axis_tvalid`` at the slow corner: 2.216 ns late and 1.999 ns early,
against 2.214 and 1.997).

``scan_in[11]`` starts a chain on a ``pclk`` register. The chip launches
it on ``core_clk``, and the block bounds that crossing by its 7.5 ns
maximum delay, which the model leaves out. The read-back times it over the
closest edges of the two clocks, which gives -1.509 ns and -0.781 ns.

Not read back: the shift mode, since the views are written in the
functional mode only (``scan_en`` and ``test_mode`` carry no arcs), and the
two resets, which the model turns into setup arcs against their clocks.
A pin taken out of a Liberty bus whose type keeps the full width is read
at that width, so the port check passes it and only its arcs are missing.
The sign-off keeps one path per endpoint, so an input's sign-off figure is
the worst of the endpoints whose worst path starts at that input, and the
input paths behind register paths at the same endpoint are not seen.

The damaged copy was later made a fault of the sign-off run
(``view_without_pin``), which plants it in a copy of the build and
expects the same FAIL line, in place of ``make view-readback-fails``.
