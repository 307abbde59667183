Run 005: scan chains stitched after global placement
====================================================

The netlist of commit d0c0ca5 was placed by the flow of commit 9315f8c with the chains stitched after
global placement, eight threads. Flops of each clock are taken up and down
columns 20 um wide from west to east, core_clk first and then pclk, and cut
into 12 chains, so only one chain changes clock. The scan enable gets a
balanced buffer tree of at most eight loads a buffer, held from repair like
the reset trees.

==========================  =================  ==========================
Figure                      Before (run 004)   After
==========================  =================  ==========================
Chains                      none               12, of 779 and 778 flops
Lockup latches              none               1 (chain 10, core_clk to
                                               pclk)
scan_en buffers             2,202 by repair    1,346 in a tree
Placed worst slack (ns)     +0.130             -0.014
Failing endpoints           0                  1
Lane bands (%)              68.9 / 69.6 /      68.8 / 69.6 / 68.6
                            69.1
==========================  =================  ==========================

The worst path is lane 2's input register into a matrix product
(``s00_pixel[15]`` to ``s01_product[4][27]``). About half of the loss is the
scan load added to each flop output (0.005 to 0.011 pF on the start flop of
the worst path), which sizing after the clock tree can recover. The rest
moves with small changes of the constraints (-0.081 to -0.014 ns), so it is
placement noise rather than a structural path.

Without a bound, functional-mode timing took the scan paths between the two
clocks (into the SCD pins, and from pclk to ``scan_out``) at -3.6 ns. They
carry data only in shift mode, so in functional mode they get the same
7.5 ns bound without hold check as the handshake crossings, and their hold
is judged in shift mode.

Checks
------

* ``make check-targets`` traces every chain from ``scan_in[i]`` to
  ``scan_out[i]``. It failed on a DEF with one flop skipped in chain 5 and
  on one with the lockup latch removed.
* ``make scan-shift`` shifts a marker and a 0011 pattern through all 12
  chains of the placed netlist in the simulator. Every chain delivered it
  after exactly its length. It failed on a netlist with a flop skipped in
  chain 5 (marker after 777 cycles) and on one with chain 8 tied off.
* ``make equiv`` still proves the synthesized and placed netlists equal to
  the RTL, with ``scan_en`` held at 0.

Not run
-------

Shift-mode timing after the clock tree, and hold after the tree with the
chains in, were not run.
