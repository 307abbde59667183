Ellsworth-CFA specification
===========================

Ellsworth-CFA is the dynamic color-field allocator of a single-panel 4K
field-sequential LCoS projector controller. It is one flat hard block in
IHP SG13G2, built in two configurations from the same RTL units: the
release ``ellsworth_cfa`` with three pixel lanes and the derivative
``ellsworth_cfa_x4`` with four. A chip carries one instance of either.

The block takes ``LANES`` pixels per core clock from the upstream color
pipeline and turns each pixel into seven 12-bit field drives (R, G, B, C, M,
Y, W). Once per frame it computes a table of seven field durations and the
field order from histograms of the pixel demands of the frame that has just
ended, and gives that table to the lanes and to the field formatter. The
interface is given in the interface document (ports, registers and the
outcome of every conflict). This document gives the function, which the
reference model ``model/cfa_model_pkg.sv`` follows bit for bit.

``LANES`` is the only size parameter (2 to 4). It is 3 in ``ellsworth_cfa``
and 4 in ``ellsworth_cfa_x4``, and where a figure depends on it both values
are given, the release's first. Fields are numbered R = 0, G = 1, B = 2,
C = 3, M = 4, Y = 5 and W = 6 everywhere.

Number formats
--------------

A format Um.n is an unsigned number with m integer and n fraction bits, and
Sm.n is its two's-complement signed form. Wherever bits are dropped, the
result is rounded half up: a value v shifted right by k bits becomes
``(v + 2^(k-1)) >> k``, with an arithmetic shift for signed values, so a
negative half rounds towards plus infinity. A division a / b of
non-negative integers rounded half up is written ``div(a, b)`` and equals
``floor((2a + b) / (2b))``.
Saturation clamps to the range of the destination after rounding.

====================  ======  ================================================
Quantity              Format  Notes
====================  ======  ================================================
Input component       U12.0   linear R, G, B
Matrix coefficient    S3.12   1.0 is 4096
Demand                U12.0   seven per pixel, after the split
Reciprocal seed       U1.15   64 entries
Share                 U1.15   at most 1.0 (32768)
Assigned demand       U12.4   white and secondary
Primary demand        U12.4   after the unassigned share is returned
Field gain            U4.12   1.0 is 4096
Field capacity        U12.4   demand that drives its field to 4095
Field drive           U12.0   output
Duration              U0.16   fraction of the frame
Percentile            U0.16
Filter constant       U1.15   at most 1.0 (32768)
====================  ======  ================================================

Lane function
-------------

Each lane computes, for its pixel p of a beat, the following. Every step
uses only the pixel and the lane's registered copy of the configuration
and of the table constants.

Matrix
~~~~~~

The pixel holds R in bits 11:0, G in bits 23:12 and B in bits 35:24. With
coefficients ``c[0]`` to ``c[8]`` in row order::

    R' = sat12((c[0] R + c[1] G + c[2] B + 2048) >>> 12)
    G' = sat12((c[3] R + c[4] G + c[5] B + 2048) >>> 12)
    B' = sat12((c[6] R + c[7] G + c[8] B + 2048) >>> 12)

where ``sat12`` clamps to 0 to 4095. The products are 28-bit signed and
the sums 30-bit signed, so nothing overflows before the clamp.

Split
~~~~~

White is the common part, ``W = min(R', G', B')``. With ``r = R' - W``,
``g = G' - W`` and ``b = B' - W`` at least one of the three is zero, and the
secondary is the smaller of the other two:

* ``b = 0``: yellow, ``Y = min(r, g)``
* otherwise ``r = 0``: cyan, ``C = min(g, b)``
* otherwise (``g = 0``): magenta, ``M = min(r, b)``

The secondary's two primaries lose its value, and the residual primaries
are what is left. At most one residual primary is nonzero, and the two
secondaries not chosen are zero. The order of the tests settles the cases
where more than one of r, g and b is zero. The seven demands, in field
order, are ``d = (r_res, g_res, b_res, C, M, Y, W)``, each U12.0, and the
secondary's field index ``k`` is 3, 4 or 5 (5 where the secondary is zero
and b is zero, and so on by the same tests).

Shares
~~~~~~

The solve finds the largest share ``s`` of white that the W field can show
without its drive exceeding 4095, and likewise for the secondary in field
``k``. For a demand ``x`` (W, or the secondary S) and the capacity ``cap``
of its field (``cap[6]`` for white, ``cap[k]`` for the secondary)::

    x1 = max(x, 1)
    p  = position of the leading one of x1          (0 to 11)
    m  = x1 << (15 - p)                             (U1.15, 32768 to 65535)
    y0 = SEED[m[14:9]]                              (U1.15)
    e  = (m * y0 + 2^14) >> 15                      (16 bits)
    t  = 65536 - e                                  (16 bits)
    y1 = (y0 * t + 2^14) >> 15                      (U1.15, about 1 / (m / 32768))
    q  = cap * y1                                   (32 bits, U13.19)
    s  = min(32768, (q + 2^(p+3)) >> (p + 4))       (U1.15)

The seed table is ``SEED[i] = div(2^22, 129 + 2i)`` for i = 0 to 63, the
division rounded half up. It is the reciprocal at the middle of each 1/64 interval of the mantissa, so
SEED[0] = 32514 and SEED[63] = 16448. The step from y0 to y1 is one Newton
step of the reciprocal. A zero demand is treated as 1 here, and its
assigned demand below is zero whatever s is.

Assigned and returned demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    aW = (sW * W + 2^10) >> 11                      (U12.4)
    aS = (sS * S + 2^10) >> 11                      (U12.4)
    uW = 16 W - aW
    uS = 16 S - aS

The unassigned white ``uW`` is returned to all three primaries, and the
unassigned secondary ``uS`` to the secondary's two primaries (R and G for
yellow, G and B for cyan, R and B for magenta)::

    P[f] = 16 d[f] + uW + (f is a primary of the secondary ? uS : 0)    f = 0, 1, 2

``P[f]`` is at most 16 R' (or G', B'), so it fits U12.4.

Drives
~~~~~~

The field demand ``D`` is ``P[0..2]`` for R, G and B, ``aS`` for field
``k`` and zero for the other two secondaries, and ``aW`` for W. The drive
of field f is::

    drive[f] = min(4095, (D[f] * gain[f] + 2^15) >> 16)

with ``D`` in U12.4 and ``gain`` in U4.12, a 32-bit product.

Lane constants
~~~~~~~~~~~~~~

The gain and capacity of each field are derived from the duration table
by the analysis engine, with ``Dref = 9362``, the duration of a field in
the equal table::

    gain[f] = (dur[f] == 0) ? 65535 : min(65535, div(9362 * 4096, dur[f]))
    cap[f]  = min(65535, div(4095 * 65536, gain[f]))

where div is the division rounded half up. The lanes use gain of all seven
fields and cap of C, M, Y and W. For the reset table every gain is 4096
and every cap is 65520, so the drives are the demands within rounding.

Pipeline
~~~~~~~~

Each lane has sixteen register stages, S0 to S15, and a beat sampled at
the input ports on a rising edge n leaves on the output ports after edge
n + 15, where the formatter samples it at edge n + 16. ``LATENCY`` is
therefore 16 core clocks, registered ports included.

=======  ==================================================================
Stage    Work
=======  ==================================================================
S0       input register
S1       nine products of the matrix
S2       three sums
S3       round and saturate to R', G', B'
S4       split into the seven demands, statistics tap
S5       leading-one position, normalized mantissa, seed lookup (W and S)
S6       e = m * y0
S7       t = 65536 - e
S8       y1 = y0 * t
S9       q = cap * y1
S10      s = min(1.0, q >> (p + 4))
S11      assigned demands aW and aS
S12      unassigned demand returned to the primaries
S13      seven products of field demand and gain
S14      round half up and saturate to 12 bits
S15      output register
=======  ==================================================================

Every beat with ``s_axis_tvalid`` high enters the lanes, whatever the
frame state. ``s_axis_tuser`` and ``s_axis_tlast`` travel with the beat
and leave as ``m_axis_tuser`` and ``m_axis_tlast``. Cycles without a valid
beat leave ``m_axis_tvalid`` low, and the other stream outputs then hold
the values of the last beat that left.

Statistics
----------

Beat and line counts
~~~~~~~~~~~~~~~~~~~~

The block counts beats within a line and lines within a frame. A beat with
``tuser`` high is the first beat of a frame and of a line, and starts both
counts at zero. Every beat after a beat with ``tlast`` high is the first of
a line: the beat count restarts at zero and the line count goes up by one.
The line count runs through the frame and wraps at 4096.

The sampled lane of a beat is ``(beat count + line count) mod LANES``, so
the sample rotates over the lanes from beat to beat and from line to line.
A line of 3840 pixels is 1280 beats at three lanes and 960 at four. In
every ``LANES`` lines each column is sampled once, and the same holds for
any number of beats a line, because the beat count restarts on each line.

Frames
~~~~~~

A frame opens at its start-of-frame beat. It closes normally with the beat
that carries its ``ACTIVE_LINES``-th ``tlast``, and it closes with a length
error if the next start-of-frame beat comes first. With ``ACTIVE_LINES``
equal to 0 every frame ends in a length error. Between the normal close
of a frame and the next start of frame the input is in vertical blanking.
Beats outside an open frame pass through the lanes and are not sampled.

A frame is sampled if, at its start-of-frame beat, the memories are clean
(the last clear or sweep pass has ended), the analysis engine is idle, and
that beat did not close the previous frame with a length error. A sampled
frame contributes one sample per beat, from the sampled lane, for every
beat from its start-of-frame beat up to and including its closing beat. A
beat that closes a frame with a length error belongs to the new frame.

At each start-of-frame beat exactly one of these holds:

* the frame is sampled
* the beat closed an open frame with a length error: the length-error
  count goes up by one, the new frame is not sampled, and if the closed
  frame was sampled its memories are cleared by a clear pass
* otherwise (engine busy or memories not yet clean): the overrun count goes
  up by one and the frame is not sampled

Only a sampled frame that closed normally is analyzed. A frame that is not
analyzed leaves the table and the filter state as they were.

Histograms
~~~~~~~~~~

Each sample carries the seven demands of its pixel. Memory f counts, in
bin ``d[f] >> 3`` (0 to 511), the samples whose demand of field f falls in
that bin. Counts are 32 bits and saturate at 2^32 - 1. A frame's sample
count ``N`` is the number of its samples, the same for all seven memories.

The sample count and the running counts of the analysis are 32 bits wide.
A frame of 3840 x 2160 pixels is 2,764,800 beats at three lanes and
2,073,600 at four, and gives as many samples. Both are below 2^22, so
neither count saturates in practice.

Each memory has its own read-modify-write pipeline: the bin is read on port
A, and the incremented count is written on port B two clocks after the read.
Two samples of one field that fall in the same bin one or two cycles apart
are both counted, by forwarding the newer count.

Memory accesses
~~~~~~~~~~~~~~~

From release 2.0 on, a sample reads and writes its memory only where the
count cannot be had otherwise, since the memories' power follows their
accesses. Every count stays exact, saturation included, and the sweep sees
the same histograms as before.

Bin 0 of each field is counted in a register beside the memory, the bin-0
count, 32 bits wide and saturating at 2^32 - 1. A sample whose demand of
field f falls in bin 0 increments the bin-0 count of f and never reads or
writes memory f. A pixel leaves at least four of its seven demands at
zero, so most accesses fall in bin 0.

A sample in bin b (1 to 511) follows these rules, where "ahead" means in
an earlier clock cycle of the same field's pipeline, counted in cycles and
not in samples:

==============  ============================================================
Access          Rule
==============  ============================================================
Read, port A    Skipped when the sample one or two cycles ahead falls in
                bin b, because that sample's count is forwarded. Made in
                every other case.
Write, port B   Skipped when the sample in the next cycle falls in bin b,
                because that sample writes the count of both. Made in
                every other case.
==============  ============================================================

A cycle without a sample ends every run of same-bin samples, so the last
sample of a run always writes, and a read is skipped only where the
forwarding window of release 1.2 already supplied the count. Runs are
not affected by line boundaries, which leave the sample stream in
consecutive cycles unless the source pauses.

The engine reads bin 0 of every field from its bin-0 count. A sweep and a
clear pass clear the bin-0 count in the cycle in which they write zero to
bin 0 of the memory. A core reset clears every bin-0 count at once.

These hazards are resolved as follows:

==========================  ================================================
Event                       Effect on the bin-0 counts and the accesses
==========================  ================================================
Sweep                       Starts only with every statistics stage empty,
                            so every skipped write has been made by its run's
                            last sample. No sample arrives during a sweep,
                            because a frame is sampled only with the engine
                            idle and the memories clean.
Clear pass                  No sample arrives during a pass, because the
                            memories are not clean. The pass leaves every
                            bin, the bin-0 counts included, at zero.
Core reset in mid-frame     The stages, the bin-0 counts and every access in
                            flight are dropped with the frame. The clear pass
                            that follows clears what the frame wrote.
Length error                The closed frame's bin-0 counts stay until its
                            clear pass clears them with bin 0. The new frame
                            is not sampled.
Overrun                     The frame is not sampled, so it makes no access.
Frame gap                   The first sample of a sampled frame follows the
                            last sample of the previous one by at least the
                            sweep or clear pass between them, so no run and
                            no forwarding crosses a frame.
==========================  ================================================

Analysis
--------

After a sampled frame closes normally, and every statistics stage is
empty, the engine sweeps the memories: for k = 0 to 511 it reads bin k of
all seven memories and writes zero to bin k. The sweep leaves the memories
clean.

Levels
~~~~~~

For field f with percentile ``pct[f]`` (U0.16) the threshold is::

    T[f] = (pct[f] * N + 2^15) >> 16

The field's bin ``b[f]`` is the first bin at which the running count of
bins 0 to b reaches ``T[f]`` (so bin 0 where ``T[f]`` is 0), and its level
is the upper edge of that bin, ``L[f] = 8 (b[f] + 1)``, 8 to 4096. Because
``pct`` is below 1.0, ``T[f]`` is at most N and every field finds a bin.
No level is zero.

Durations
~~~~~~~~~

With ``Lsum`` the sum of the seven levels, the normalized duration is::

    n[f] = min(65535, div(L[f] * 65536, Lsum))

Each is filtered against the previous table's duration ``prev[f]`` with the
rise constant where ``n[f] > prev[f]`` and the fall constant otherwise::

    F[f] = prev[f] + ((k * (n[f] - prev[f]) + 2^14) >>> 15)

The difference is 17-bit signed and the product 34-bit signed, and ``F[f]`` lies between ``prev[f]`` and
``n[f]``. Where the sum ``Fsum`` of the seven exceeds 65535, they are scaled
down together::

    G[f] = Fsum > 65535 ? div(F[f] * 65535, Fsum) : F[f]

and, where the sum of ``G`` still exceeds 65535 by rounding (by at most 3),
the excess is taken from the longest of the ``G[f]``, the lowest index
on a tie. The
result is the new duration table ``dur[f]``. It never sums above 65535 and
no duration underflows.

Order
~~~~~

Slot j of ``order`` names the field of the j-th longest duration, ties in
field order. So slot 0 holds the longest field.

Filter state
~~~~~~~~~~~~

``prev`` is the table in force, the reset table after a core reset. The
reset table is seven durations of 9362 and the order R, G, B, C, M, Y, W.

Table swap
~~~~~~~~~~

A computed table, with its gains and capacities, is swapped in during
vertical blanking with every lane empty: in one cycle the table registers,
the table ports and every lane's copy take it, and ``tbl_valid`` pulses
for that cycle. Every lane is empty on a rising edge of ``core_clk`` when
no beat was taken on the 16 edges before it. A table is swapped in or
discarded under the hold, and a commit is taken, only on such an edge, and
a beat taken on that edge already uses the new table or configuration. A
table finished outside vertical blanking waits for the next vertical
blanking, which may be that of a later frame. The engine is busy from the
close of the analyzed frame until its table is swapped in, and then idle.
A start of frame on the edge that raises ``tbl_valid`` finds the engine
idle. A sweep and its computation take at least 530 and at most 4,000 core
clocks from the closing beat, so a table is swapped within 4,000 cycles of
the last active pixel when vertical blanking is longer than that.

After every release of the core reset, ``tbl_valid`` pulses once with the
reset table, before any drive can leave.

Table hold
~~~~~~~~~~

From release 1.2 on, the configuration carries a hold bit (TABLE_HOLD).
While the core's copy is 1, a completed table is discarded in the cycle
in which it would have been swapped in. The engine is released and goes
idle exactly as after a swap, but the table registers, the table ports,
the lanes' copies and the filter state keep the held table, and
``tbl_valid`` does not pulse. Histograms, the clear passes and the counts
are not affected, so statistics and analysis go on running under the hold
and each completed table is filtered against the held one. A commit that
clears the hold lets the next completed table swap in as usual. The hold
applies to whole frames, because it changes only with a commit.

Clear pass
~~~~~~~~~~

After a core reset, and after a sampled frame closed with a length error,
the engine clears all seven memories in 512 cycles (zero written to every
bin), since SRAM contents are not reset. No frame is sampled until the
pass has ended. After a core reset, a start of frame finds the memories
clean from the 516th rising edge of ``core_clk`` after the first edge that
accepts a beat, and one taken earlier is counted as an overrun. After a
length error the pass first waits for the statistics stages to empty, and
a start of frame finds the memories clean from the 526th edge after the
start of frame that closed the sampled frame, or from the 519th when every
lane was empty at it. A clear pass does not make the engine busy for the
overrun rule, but the memories are not clean during it. A clear pass does
not hold off a commit.

Configuration
-------------

The configuration is the nine matrix coefficients, the seven percentiles,
the rise and fall constants, ``ACTIVE_LINES`` and, from release 1.2 on,
the table hold. Software writes the APB registers and then the commit bit,
which copies them into a commit set in the pclk domain and raises a
request. The core takes the commit set at its next frame gap and
acknowledges. A frame gap is a cycle with every lane empty (Table swap),
no frame open (after a core reset before any start of frame, or in
vertical blanking) and the engine idle. A table waiting for its swap keeps
the engine busy, so in one blanking interval the table is swapped first
and a commit is taken in a later cycle. The lanes' copies of the
coefficients load in the same cycle. A configuration therefore applies to
whole frames. With a source that never leaves a frame open and idle, for
example one that always ends frames in length errors, a commit stays
pending.

The commit set can be taken on the fourth rising edge of ``core_clk``
after the ``pclk`` edge that completes the CONTROL write, and after a core
reset not before the third rising edge after the first edge that accepts a
beat, or on the first later edge that ends a frame gap. From the take, the
request is withdrawn on the third rising edge of ``pclk``, the core's
acknowledge on the third rising edge of ``core_clk`` after that, and
STATUS.pending falls on the second rising edge of ``pclk`` after that. At
the functional clocks pending therefore falls on the fifth or sixth rising
edge of ``pclk`` after the take. With the core in a frame gap the take
comes 22.5 to 30 ns after the write, and pending falls 120 or 140 ns after
it.

Configuration writes while a commit is pending are refused (pslverr) and
change nothing, so the commit set is stable through the transfer whatever
either reset does.

Status
------

The core takes a status snapshot (frame count, overrun count, length-error
count, the table in force) at every frame close, normal or not, and once
after every release of the core reset, and sends it to the pclk domain by
a handshake. A snapshot taken while the previous one is still in transfer
is sent when that transfer ends, with the values at that time. The frame
count counts normal closes. All three counts are 16 bits. The frame count
wraps, since software takes frame rates from its differences. From release
2.1 on, the overrun and length-error counts stop at 0xFFFF: a count there
ignores further events of its kind until a core reset clears it. In
earlier releases they wrap. The pclk side reads zero until its first
snapshot after an APB reset.

A snapshot is taken on the third rising edge of ``core_clk`` after the
edge that takes the closing beat, and it reaches the registers from 0x080
on the third rising edge of ``pclk`` after that. The handshake then
returns to idle after 3 rising edges of ``core_clk``, then 3 of ``pclk``
and then 2 of ``core_clk``, and a snapshot that waited for it is taken on
the next rising edge of ``core_clk``. A frame close therefore reaches the
registers at most 8 cycles of ``core_clk`` plus 9 of ``pclk`` after the
edge that takes its closing beat (240 ns at the functional clocks), and 3
of each where no transfer is under way (82.5 ns).

Resets
------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through two-stage synchronizers in their own domain. In
``test_mode`` the synchronizers are bypassed.

==============  =============================================================
Reset           Effect
==============  =============================================================
core_rst_n      Empties the lanes, restores the reset table, the filter
                state and the core's configuration (the register defaults,
                in the core and in every lane's copy), clears the counts
                and starts a clear pass. Input beats are ignored while it is
                asserted and for the two synchronizer cycles after its
                release. Software must commit again after a core reset.
presetn         Restores the APB registers to their defaults and the pclk
                side's status to zero, and holds an APB access in progress
                with ``pready`` low and ``prdata`` zero until the fourth
                rising edge of ``pclk`` after the release (interface, APB).
                The commit set is not reset, and the core keeps running on
                its last committed configuration.
==============  =============================================================

The table hold follows these rules. A core reset alone turns the core's
copy off until the next commit, while TABLE_HOLD still reads 1, and is
followed by the reset table and its ``tbl_valid`` pulse as usual. An APB
reset alone clears TABLE_HOLD and leaves the core's copy as last
committed.

Either can be asserted alone, and a level handshake returns to idle when
either side alone is reset. When STATUS.pending still reads high on the
second rising edge of ``pclk`` after ``core_rst_n`` falls, the core takes
the commit set again once it leaves reset. A core reset that falls after
the core has withdrawn its acknowledge finds the transfer complete, and
the configuration is lost with the reset. A request pending at an APB
reset is withdrawn. The minimum length of each
reset is 4 cycles of the slower of the two clocks (80 ns at the functional
clocks), long enough for both synchronizer chains of the handshake to
clear.

Modes
-----

============  ========  ==========  =========================================
Mode          scan_en   test_mode   Clocks
============  ========  ==========  =========================================
func          0         0           core_clk 133.3125 MHz, pclk 50 MHz
shift         1         1           core_clk and pclk 25 MHz
============  ========  ==========  =========================================

During shift the memory enables are held low, so shifting cannot write
the memories. Scan uses 12 chains whose lengths differ by at most one
flop, 798 and 799 flops in ``ellsworth_cfa`` and 951 and 952 in
``ellsworth_cfa_x4``.

Clocking
--------

==========  ==========  ========================  ==========================
Clock       Period      Uncertainty (setup/hold)  Registers
==========  ==========  ========================  ==========================
core_clk    7.501 ns    225 ps / 50 ps            everything but the APB side
pclk        20 ns       600 ps / 50 ps            APB register file, its half
                                                  of the handshakes
==========  ==========  ========================  ==========================

1 / 133.3125 MHz is 7.50117 ns, so the constraint of 7.501 ns is slightly
faster than the pixel clock. The function and every count of cycles in
this specification hold for ``core_clk`` up to 133.3125 MHz and ``pclk``
up to 50 MHz, the frequencies at which timing is closed, at any ratio
between the two. The design sets no lower limit on either clock. The
testbench runs at the functional pair, and its commit reset sweep also
with ``pclk`` at 10 and 25 MHz, both clocks at 25 MHz and ``core_clk`` at
25 MHz under a 50 MHz ``pclk``. Timing is closed at the slow corner (1.08
V, 125 C) with 5% on-chip variation, early and late, on cells and nets,
and hold is checked at the fast corner as well. In shift mode both clocks
run at 40 ns from the tester.

The two clocks are asynchronous. In functional mode only the configuration
and status handshakes cross between them, each through a two-stage
synchronizer, with the data held still by its own domain while the
handshake is busy. The counts of edges given for the handshakes are those
of the RTL in simulation. In silicon a crossing can take one edge more of
the receiving clock where its signal changes within the setup and hold
window of the first synchronizer flop. The scan chain that passes from one
clock to the other does so through a lockup latch, and it carries data
only in shift mode, where both clocks come from one source. Every
crossing path is bounded by a maximum delay of 7.5 ns without clock latency
and has no hold check. Both resets are asynchronous inputs with the same
bound. In shift mode the two clocks are timed together, and the handshakes'
functional inputs have no hold check there, because ``scan_en`` selects the
scan input of every flop.

Every register group with an enable is clocked through an integrated clock
gate (sg13g2_slgcp_1) whose test enable is ``scan_en``. Each lane stage and
each statistics stage has its own gate, enabled by the valid bit of the
stage before it, and the valid bits run on the free clock.

The read data of a memory is captured in a flop beside its pins with no
logic before it. The memory's clock-to-output is 6.62 ns (6.95 ns derated),
so the path leaves only 0.015 ns with both clocks equal. The capture flops'
clock therefore arrives at least 400 ps after the memory clock pins, and the
address, control and increment paths, which have 2 to 5 ns to spare, absorb
that lead.

Port budgets count from the mean clock arrival at the registers.

==========================  ============  ==============================
Ports                       Edge          Budget
==========================  ============  ==============================
s_axis_*                    west          input delay 3.0 ns
m_axis_*, tbl_*             east          output delay 3.75 ns
APB                         south         9 ns in and out on pclk
scan_*, scan_en, test_mode  south         25% of the period
==========================  ============  ==============================

Every port is driven by sg13g2_buf_4 and loaded with 20 fF.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 3:2 wide, sized for 66% utilization over the
area that the memories and their halos leave free. The cell area is taken
from synthesis with every flop counted as its scan twin (14.5 um2 more per
flop). The seven turned memories with 10 um halos block 1.1673 mm2 in both
configurations, and the core must hold the free area plus that. The core
is set in from the die by 10.08 um at the west and east edges and 11.34 um
at the south and north edges, whole sites and rows. The die is 3:2, so
the core is slightly wider than 3:2.

============================  ======================  ======================
Item                          ellsworth_cfa           ellsworth_cfa_x4
============================  ======================  ======================
Cells from synthesis          1.2776 mm2              1.5993 mm2
Growth to scan twins          0.1365 mm2              0.1631 mm2
Free area at 66%              2.1426 mm2              2.6704 mm2
Core                          2236.32 x 1481.76 um    2406.72 x 1595.16 um
                              (3.314 mm2)             (3.839 mm2)
Die                           2256.48 x 1504.44 um    2426.88 x 1617.84 um
                              (3.395 mm2)             (3.926 mm2)
Die aspect                    1.4999                  1.5001
Utilization at floorplan      65.14%                  65.86%
============================  ======================  ======================

The utilization at the floorplan is measured on the floorplan itself, as
the cell area over the free area that it leaves (1,399,980 um2 over
2,149,220 um2 in ``ellsworth_cfa`` and 1,761,543 um2 over 2,674,634 um2 in
``ellsworth_cfa_x4``, run 023).

Memories
~~~~~~~~

The seven memories are turned by 90 degrees and stand in one band along the
north edge, which with its halo takes the top 695.52 um of the core in both
configurations. They face each other in pairs, so that the pin edges of a
pair share a channel of 105 um that holds both read-modify-write pipelines.
The seventh memory faces east into the north-east corner, which holds the
analysis engine and the table registers beside the table's output pins.
The corner reaches from the seventh memory's halo to the core's east edge.
It is 313.1 x 695.5 um in ``ellsworth_cfa`` and 483.5 x 695.5 um in
``ellsworth_cfa_x4``, whose core is 170.4 um wider.

Lanes
~~~~~

The lanes lie below the memory band in full-width row bands, lane 0 at the
north. The rows below the band, 208 in ``ellsworth_cfa`` and 238 in
``ellsworth_cfa_x4``, are split into ``LANES`` bands of whole rows that
differ by at most one row. The last column gives the utilization at which
each band of the derivative starts at placement.

====  ====================  ====================  =========
Lane  ellsworth_cfa         ellsworth_cfa_x4      Placement
====  ====================  ====================  =========
0     69 rows, 260.82 um    59 rows, 223.02 um    69.6%
1     70 rows, 264.60 um    60 rows, 226.80 um    69.9%
2     69 rows, 260.82 um    59 rows, 223.02 um    69.8%
3                           60 rows, 226.80 um    69.0%
====  ====================  ====================  =========

Each lane band must start at 70% utilization or less. The release's bands
start at 68.8 to 69.8% with a placement density target of 0.64. The
derivative's target is 0.63, just above the placer's feasible minimum of
0.623 for that design, because at 0.64 its two middle bands started at
70.3 and 70.5%. The lower target spreads the cells evenly enough over the
four bands that none starts above the limit.

Every pipeline register of a lane is placed in a bit-slice column of its
stage inside its lane's band and is fixed there. Each stage takes a
sixteenth of the core's width (139.77 um in the release, 150.42 um in the
derivative), and its columns stand at the top of the band, bit 0 in the
top row. Lane 0's columns under the north-east corner stand at the foot of
the band instead, so that their logic stays out of the corner. These are
stages 13 to 15 in ``ellsworth_cfa`` and 12 to 15 in
``ellsworth_cfa_x4``, whose wider stage 12 already reaches under the
corner.

Pixels enter on the west edge and drives leave on the east edge, each
lane's pins beside its own band, in lane order. The table pins sit on the
east edge beside the north-east corner. The APB register file, the clock
and reset pins and the test ports sit at the south edge. Both
configurations place their pins by these rules at their own port widths.

Tap transport
~~~~~~~~~~~~~

The statistics tap of each lane is its stage-4 demand registers. The
statistics unit selects the sampled lane's bins into a transport register,
and a second one carries them on to the memory band. The path from a tap
to the first transport register is longest from the southernmost band,
and the derivative's taller lane region lengthens it. The worst setup
slack from the farthest bands, on the routed layout at the slow corner,
is as follows.

=================  ====  ================================  ==========
Configuration      Lane  Distance between the registers    Slack
=================  ====  ================================  ==========
ellsworth_cfa      2     568 um                            5.006 ns
ellsworth_cfa_x4   2     740 um                            4.568 ns
ellsworth_cfa_x4   3     865 um (529 north, 336 east)      4.324 ns
=================  ====  ================================  ==========

Layers and supply
~~~~~~~~~~~~~~~~~

Signals use Metal1 to Metal5. The grid has Metal1 follow-pins, Metal5
straps and TopMetal1 straps, which are the block's supply pins. The
memories' Metal4 supply stripes run east to west once turned and are joined
from the crossing TopMetal1 straps. Each rail joins a TopMetal1 strap by a
via stack two cuts wide, which leaves most of the vertical tracks under the
strap to signals. TopMetal2 is left to the chip. Static IR
drop is at most 3% of the supply on each rail. It is analyzed with the
supplies fed only where the chip's TopMetal2 straps cross the TopMetal1
straps: one east-west strap of each net every 200 um, VDD from 50 um above
the die's origin and VSS 100 um above each VDD strap. The chip's grid must
be at least that dense.

Performance
-----------

==============================  ============================================
Figure                          Value
==============================  ============================================
Throughput                      LANES pixels per core clock (3 and 4), no
                                stall
Latency                         16 core clocks
Table ready                     at most 4,000 core clocks after the last
                                active pixel (40,000 required)
==============================  ============================================

At 133.3125 MHz three lanes take 399.9375 Mpixel/s and four take
533.25 Mpixel/s. The second is the pixel clock of 3840 x 2160 at 60 Hz
with reduced blanking, so ``ellsworth_cfa_x4`` serves that format at 60 Hz
and ``ellsworth_cfa``, with three quarters of the rate, at up to 45 Hz.
