Run 024: release 1.1 of both designs
====================================

``make release THREADS=4`` ran for ``ellsworth_cfa`` and for
``ellsworth_cfa_x4`` at commit b6223c9, side by side, each in a fresh
checkout with an empty build folder. Each built its design from the RTL to
GDS and views, ran every own check, the whole sign-off with its release
bars against the record of run 023, and the checks that read its results.
Neither had a ``signoff/pending`` file, and no step was done by hand.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 121 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 168 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ellsworth_cfa_x4: 31 passed; not applicable: frozen, rebuilt, levels

Both make targets exited 0, the release's after 55 minutes and the
derivative's after 68. Every own check passed with its failing case, and
so did the current density, the view read-back in both modes at both
corners and their planted failures. The derivative's goals now include its
die area of at most 3,926,304 um2.

Both runs built the final DEF of run 023 byte for byte. Their GDS files
differ from run 023's only in the time stamps of the library and cell
records: with those zeroed, each pair hashes alike, while a GDS with one
coordinate bit flipped does not.

Extra DRC rules
---------------

At a release of over 10,000 cells the sign-off leaves out the kit's extra
DRC rules and notes it. The record runs of run 023 ran without the release
bars, so their drc check ran the main and the extra rules on the same
layouts:

===========  ======================  ======================  ========
Design       Run 023, with extra     Run 024, release bars   Markers
===========  ======================  ======================  ========
release      862 rules, 3,435 s      590 rules, 1,626 s      0
derivative   862 rules, 4,283 s      590 rules, 1,808 s      0
===========  ======================  ======================  ========

The times are those of runs made side by side at four threads. The
density rules were not run: the block carries no metal or active fill,
and the chip's fill must cover it (integration notes, Not checked).

Figures
-------

=============================  ==================  ==================  ==================
Figure                         Release 1.0 (015)   Release, 1.1        Derivative, 1.1
=============================  ==================  ==================  ==================
setup, func, slow (ns)         +0.125              +0.271              +0.175
hold, func, fast (ns)          +0.079              +0.108              +0.112
hold, shift, fast (ns)         +0.040              +0.121              +0.130
throughput (pixels per clock)  3                   3                   4
latency, table (cycles)        16, 1,070           16, 1,070           16, 1,070
synthesized cells              94,809              94,809              122,105
placed cells                   106,194             106,430             135,756
standard-cell area             1.515 mm2           1.521 mm2           1.887 mm2
die                            2256.48 x 1504.44   2256.48 x 1504.44   2426.88 x 1617.84
IR drop                        0.185%              0.184% (2.21 mV)    0.151% (1.81 mV)
power                          129.7 mW            129.9 mW            132.1 mW
DRC, LVS, antennas             clean               clean               clean
=============================  ==================  ==================  ==================

Release 1.0's figures are those of run 015, which run 017 repeated. The figures of 1.1 are
those of run 023, which the record check of this run held them to: setup
0.27111 and 0.17490 ns, hold 0.10836 and 0.11238 ns, power 129.89 and
132.13 mW.

The rest of the hold gap
------------------------

After the record runs of run 023, the sign-off's SPEF files of both
designs were read: the three corners share one extraction, whose
capacitance unit is 1.12 pF at the slow corner, 1 pF at the typical and
0.88 pF at the fast. The sign-off thus takes each corner's capacitance at
1.12, 1 and 0.88 of the nominal, while the flow times every corner on the
nominal. The flow's extraction of run 023's layouts, with the LEF's cut
resistances, was written to a SPEF, its capacitance unit set to 0.88 pF,
read back at the fast corner, and every hold endpoint compared with the
sign-off's SPEF of the same run:

===========  =====  ===================  =====================  ==================
Design       Mode   Endpoints under      Most that the flow     Most that it reads
                    0.2 ns (sign-off)    reads over sign-off    under sign-off
===========  =====  ===================  =====================  ==================
release      func   2,796                10.1 ps                9.0 ps
release      shift  2,808                8.6 ps                 9.0 ps
derivative   func   2,681                10.5 ps                8.0 ps
derivative   shift  2,690                8.9 ps                 7.5 ps
===========  =====  ===================  =====================  ==================

The mean difference is under 1 ps in every case, against up to 30 ps
without the factor (run 023). The corner scaling is therefore most of the
gap that the ECO's allowance covers. The flow does not apply it in this
release: its ECO stage, views and reports still time the fast corner on
the nominal capacitance, and the allowances of 30 and 35 ps stand in. An
ECO on the scaled parasitics could aim at the margin plus about 10 ps,
with fewer hold buffers, and the views' fast models would come nearer the
sign-off's. That change would move the layouts of both designs, so it
waits for a release of its own.

Not run
-------

The kit's density rules, a typical-corner view and a capture-mode view.
``make floor-proof`` is a listed miss and is not part of the release.
