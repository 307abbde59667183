Ellsworth-CFA interface
=======================

The block has two clocks, ``core_clk`` and ``pclk``, which are
asynchronous to each other. The pixel input, the field drives and the
duration table run on ``core_clk``. The APB register file runs on
``pclk``. The release ``ellsworth_cfa`` is built with ``LANES`` = 3 and the
derivative ``ellsworth_cfa_x4`` with ``LANES`` = 4. Both have the same
ports, and the two widths that depend on ``LANES`` are given for both in
brackets, the release's first. Pixel p runs from 0 to ``LANES`` - 1. The
function behind the ports is given in the specification.

Ports
-----

=====================  =====  ====================  ===========  ==========================================
Port                   Dir    Width                 Clock        Meaning
=====================  =====  ====================  ===========  ==========================================
core_clk               in     1                                  core clock, 133.3125 MHz
core_rst_n             in     1                     async        core reset, active low
s_axis_tdata           in     36 LANES (108, 144)   core_clk     pixel p in bits ``[36p +: 36]``, B G R from MSB
s_axis_tvalid          in     1                     core_clk     beat valid, no backpressure
s_axis_tuser           in     1                     core_clk     start of frame
s_axis_tlast           in     1                     core_clk     end of line
m_axis_tdata           out    84 LANES (252, 336)   core_clk     field f of pixel p in ``[84p + 12f +: 12]``
m_axis_tvalid          out    1                     core_clk     drives valid
m_axis_tuser           out    1                     core_clk     start of frame, delayed with the beat
m_axis_tlast           out    1                     core_clk     end of line, delayed with the beat
tbl_duration           out    112                   core_clk     field f's duration in ``[16f +: 16]``, U0.16
tbl_order              out    21                    core_clk     field shown in slot k in ``[3k +: 3]``
tbl_valid              out    1                     core_clk     one-cycle pulse with each table presented
pclk                   in     1                                  APB clock, 50 MHz
presetn                in     1                     async        APB reset, active low
paddr                  in     12                    pclk         byte address, bits 1:0 ignored
psel                   in     1                     pclk
penable                in     1                     pclk
pwrite                 in     1                     pclk
pwdata                 in     32                    pclk
prdata                 out    32                    pclk
pready                 out    1                     pclk
pslverr                out    1                     pclk
scan_en                in     1                                  scan shift enable
test_mode              in     1                                  test mode, bypasses the reset synchronizers
scan_in                in     12                    core_clk     scan chain inputs
scan_out               out    12                    see below    scan chain outputs
=====================  =====  ====================  ===========  ==========================================

Each scan output is timed against the clock of the flop that ends its chain,
which is core_clk for most chains and pclk for the chains that end in the
APB register file or the status registers.

Pixel stream
~~~~~~~~~~~~

A beat is taken on every rising edge of ``core_clk`` with
``s_axis_tvalid`` high. There is no ``tready`` and no stall. A beat taken
on edge n leaves on ``m_axis_*`` after edge n + 15, so the formatter takes
it on edge n + 16 (``LATENCY`` = 16, fixed). ``m_axis_tvalid`` is high for
exactly the beats that entered, in the same order and with the same gaps.
While ``m_axis_tvalid`` is low, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` hold their last values. These three and ``m_axis_tvalid``
are zero from the assertion of ``core_rst_n``.

Duration table
~~~~~~~~~~~~~~

``tbl_duration`` and ``tbl_order`` always show the table in force and hold
between pulses of ``tbl_valid``. ``tbl_valid`` is high for one cycle:

* in the cycle after the third rising edge of ``core_clk`` following the
  release of ``core_rst_n``, with the reset table (seven durations of 9362,
  order R, G, B, C, M, Y, W as 0 to 6)
* in the cycle in which a new table from the analysis engine is swapped
  in, which is always in vertical blanking with every lane empty, as the
  specification defines it (Table swap)

A table takes effect for every beat taken on or after the rising edge that
raises ``tbl_valid``. The lanes are empty at a swap, so no beat sees two
tables.

APB
~~~

The register file is an APB3 slave with ``pslverr``. Every access ends in
its first access phase (``pready`` high with ``penable``), except around
an APB reset. From the assertion of ``presetn``, ``pready`` is low,
``prdata`` is zero and no access takes effect before the fourth rising
edge of ``pclk`` after the release. The outputs are registered at the end
of the setup phase. An access under way at the reset, or whose setup phase
ends before the third rising edge of ``pclk`` after the release, is held
with ``pready`` low and completes on that fourth edge, where it takes
effect. One whose setup phase ends on the third edge or later completes in
its first access phase. ``prdata`` is zero outside the access phase of a
read, and ``pslverr`` is low outside the access phase of a refused write.

Registers
---------

Addresses are byte offsets, and every register is 32 bits wide. Bits not
listed read zero and ignore writes.

=========  ====================  ======  ========  =========  =====================================
Offset     Name                  Bits    Access    Reset      Meaning
=========  ====================  ======  ========  =========  =====================================
0x000      MATRIX0 .. MATRIX8    15:0    RW        see below  coefficient c[i] at 0x000 + 4i, S3.12
0x040      PCT0 .. PCT6          15:0    RW        0xFD71     percentile of field f at 0x040 + 4f
0x060      FILTER_RISE           15:0    RW        0x4000     rise constant, U1.15
0x064      FILTER_FALL           15:0    RW        0x4000     fall constant, U1.15
0x068      ACTIVE_LINES          11:0    RW        0x870      lines of a frame (2160)
0x06C      TABLE_HOLD            0       RW        0          keep the table in force (1.2 on)
0x070      CONTROL               0       W         0          commit
0x074      STATUS                0       R         0          pending
0x074      STATUS                1       R         0          a snapshot has arrived since APB reset
0x080      FRAME_COUNT           15:0    R         0          normal frame closes
0x084      OVERRUN_COUNT         15:0    R         0          frames not sampled, engine busy or
                                                               memories not clean
0x088      LENGTH_ERROR_COUNT    15:0    R         0          frames closed by a start of frame
0x090      TABLE_DURATION0 .. 6  15:0    R         0          table in force, field f at 0x090 + 4f
0x0AC      TABLE_ORDER           20:0    R         0          order of the table in force, slot k
                                                               in bits 3k+2:3k, as ``tbl_order``
=========  ====================  ======  ========  =========  =====================================

The matrix resets to the identity: MATRIX0, MATRIX4 and MATRIX8 are 0x1000
and the others zero. A write to FILTER_RISE or FILTER_FALL whose bits 15:0
exceed 0x8000 stores 0x8000. The read-only registers from 0x080 show the
last status snapshot that reached the pclk domain (so a swapped table shows
there from the next frame close on), and read zero until the
first one after an APB reset.

A read of CONTROL returns zero. A write of 1 to CONTROL bit 0 copies the
configuration registers (0x000 to 0x068, and TABLE_HOLD from release 1.2
on) into the commit set and raises a request. STATUS bit 0 (pending) is high from that write until the core's
acknowledge has returned and been withdrawn, and is read live from the
handshake.

FRAME_COUNT wraps at 16 bits in every release. From release 2.1 on,
OVERRUN_COUNT and LENGTH_ERROR_COUNT stop at 0xFFFF and keep that value
until a core reset clears them. In release 2.0 and earlier they wrap.

TABLE_HOLD is present from release 1.2 on. In release 1.1, 0x06C is
unmapped. It is a configuration register like those from 0x000 to 0x068.
A read returns the pclk side's value, and the core takes a change only
with a commit, at its next frame gap, so a hold starts and ends at a frame
boundary. While the core's copy is 1, every table that the analysis
engine completes is discarded where it would have been swapped in. The
engine returns to idle as after a swap, but ``tbl_duration``,
``tbl_order``, the lanes' gains and caps, the durations that the filter
reads as the previous table and the table in the status snapshot all keep
their values, and ``tbl_valid`` does not pulse. The histograms, their
clearing and the three counts go on as without the hold. After a commit
that clears the hold, the next table that the engine completes is swapped
in at its vertical blanking, filtered against the held table.

Access outcomes
~~~~~~~~~~~~~~~

=====================================================  ===================================
Access                                                 Outcome
=====================================================  ===================================
read of any mapped address                             data, pslverr low
read of an unmapped address                            zero, pslverr low
write of a configuration register, nothing pending     stored, pslverr low
write of a configuration register while pending        pslverr high, nothing changes
write of CONTROL while pending, any value              pslverr high, nothing changes
write of CONTROL with bit 0 zero, nothing pending      nothing changes, pslverr low
write of a read-only or unmapped address               pslverr high, nothing changes
=====================================================  ===================================

Conflicts
---------

============================================  =================================================
Case                                          Outcome
============================================  =================================================
two samples in one bin one or two cycles      both counted, the later write carries both
apart
commit at a frame boundary                    taken at the next frame gap (every lane empty
                                              as in the specification's Table swap, no frame
                                              open, engine idle); a frame never sees
                                              part of a configuration
commit while a table waits for its swap       the swap comes first, the commit in a later
                                              cycle of the same gap if the gap lasts
APB write while a commit is pending           refused with pslverr, so the commit set is stable
core_rst_n during a commit transfer           When STATUS.pending still reads high on the
                                              second rising edge of ``pclk`` after
                                              ``core_rst_n`` falls, the core takes the commit
                                              set again once it leaves reset. A core reset
                                              that falls after the core has withdrawn its
                                              acknowledge finds the transfer complete, and the
                                              configuration is lost with the reset.
presetn during a commit transfer              the request is withdrawn; the core may already
                                              have taken the commit set, which is complete
                                              either way because it is not reset
core_rst_n during a status transfer           the pclk side keeps its last complete snapshot;
                                              a new snapshot follows the reset
presetn during a status transfer              the pclk side reads zero until the next snapshot,
                                              which may be the one in transfer at the reset
start of frame with the engine busy           overrun counted, frame not sampled
start of frame while a frame is open          length error counted, new frame not sampled
overrun or length error with its count at     the event is ignored and the count stays at
0xFFFF (release 2.1 on)                       0xFFFF until a core reset; the frame is handled
                                              as any other overrun or length error
new table ready outside vertical blanking     waits for the next vertical blanking
table completed with the hold in force        discarded at its swap point: the engine goes
(release 1.2 on)                              idle, nothing is presented, no ``tbl_valid``
commit that sets the hold while a table       the swap comes first, so that table is still
waits for its swap (release 1.2 on)           presented; the hold applies from the commit
commit that clears the hold (release 1.2 on)  the next completed table is swapped in at its
                                              vertical blanking, filtered against the held one
core_rst_n alone with the hold in force       the core's copy returns to 0 with the rest of
(release 1.2 on)                              the core configuration, so the hold is off
                                              until the next commit while TABLE_HOLD still
                                              reads 1; the reset table and its ``tbl_valid``
                                              pulse follow the reset as usual
presetn alone with the hold in force          TABLE_HOLD reads 0, and the core keeps its copy
(release 1.2 on)                              as last committed, so the hold stays in force
============================================  =================================================

Resets
------

Each reset must be held low for at least 80 ns, 4 cycles of ``pclk``
(and 10 of ``core_clk``). Release should not fall within 1 ns of a rising
edge of its own clock, so that the synchronizer release is exact. After
the release of ``core_rst_n`` the first beat accepted is the one taken on
the third rising edge of ``core_clk``. After the release of ``presetn`` the
first access that takes effect completes on the fourth rising edge of
``pclk`` (APB).
