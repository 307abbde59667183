Run 029: room for the bin-0 counters
====================================

Release 2.0 counts bin 0 of each field in a 32-bit register beside its
memory (specification, Memory accesses). Before the RTL was written, the
new cells were held against the room that the released placement leaves
outside the lane bands, since the lane bands start at up to 69.8% against
their 70% limit.

Estimate
--------

Per field, from the cell areas in the kit's standard-cell LEF:

==========================================  ===========  ==========
Cells                                       Count        Area um2
==========================================  ===========  ==========
scan flops with reset (``sdfrbpq_1``)       32           2,032
incrementer and saturation (xor, and-or)    about 32     about 800
bin-0 select into the sweep data (mux2)     32           581
clock gate, decode and flags                about 10     about 120
==========================================  ===========  ==========

That is about 3,530 um2 a field and 24,700 um2 for seven, against the
plan's 19,500 um2. An incrementer shared with the memory pipeline would
take about 5,600 um2 off and tie each counter to its channel.

Room at placement
-----------------

Region utilization of the release 1.1 placements that release 1.2 keeps
(``make regions``, the placed DEFs of run 027's builds):

==============  =====================  =====================
Region          ellsworth_cfa          ellsworth_cfa_x4
                free / cells um2       free / cells um2
==============  =====================  =====================
channel 0       58,917 / 40,926        58,917 / 40,673
channel 1       58,917 / 41,960        58,917 / 41,147
channel 2       58,917 / 42,190        58,917 / 40,461
north-east      217,774 / 138,845      336,291 / 213,865
fullest lane    591,730 / 413,006      545,844 / 381,606
==============  =====================  =====================

=========================================  ==============  ================
Case                                       ellsworth_cfa   ellsworth_cfa_x4
=========================================  ==============  ================
channels and corner now                    66.9%           65.5%
with 24,700 um2 of counters                73.2%           70.3%
with the counters and 1% spares (15,200    77.0%           74.0%
and 18,900 um2)
all counters in the corner alone           75.1%           70.9%
two counters in each channel               81 to 84%       81 to 82%
=========================================  ==============  ================

The counters fit in the channels and the north-east corner together, and
in the corner alone, without any area taken from the lane bands. Two
counters in each channel would take a channel from about 70% to over 80%,
which holds the read-modify-write pipelines and the memory pins, so the
counters' placement region spans the corner and the channels and leaves
the placer to share them out. The spares go first to the corner, then to
the channels, and into a lane band no more than its headroom at placement
(1,200 um2 in the release's lane 1 and 7,000 um2 in its lane 0 at 70%).

What is not checked
-------------------

The estimate counts cells from the LEF, not from synthesis, and no
routing congestion. Synthesis of the new RTL gives the real area, and the
placement with the new region gives the real utilization.
