.. ============================================================================
.. interface.rst : ports and registers of the ruidoso block
.. ============================================================================

==============================
Ruidoso-LCI interface
==============================

1 Design
========

The ``ruidoso`` block receives spectrometer lines on a pixel port, sends one fused-position record per
reflector on a record port, and is configured and read through an AXI4-Lite slave with one interrupt
output. The pixel port runs on ``clk_pix``, which is asynchronous to the rest of the block. The record
port runs on ``clk_core``. The register port runs on ``clk_axi``, which is ``clk_core`` divided by two
with coincident rising edges, and the two clocks are timed together.

The block is built with ``TRACK_ENTRIES`` tracker entries, a multiple of 4 from 8 to 32, and handles
R = ``TRACK_ENTRIES``/4 reflectors per line. Both numbers can be read from the PARAMS register. Entry
e = c*R + r belongs to channel c and reflector r.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by edge of the block. Every port is active high except the resets.

==================  =====  =====  ==========  =======================================================
Port                Dir.   Width  Clock       Function
==================  =====  =====  ==========  =======================================================
clk_pix             in     1      none        pixel clock, 50 MHz
rst_pix_n           in     1      async       pixel port reset, active low
pix_valid           in     1      clk_pix     pixel present
pix_data            in     16     clk_pix     pixel value, unsigned
pix_chan            in     2      clk_pix     channel, taken from the first pixel of a line
pix_sol             in     1      clk_pix     first pixel of a line
pix_eol             in     1      clk_pix     last pixel of a line
rec_valid           out    1      clk_core    record present
rec_data            out    64     clk_core    record (section 4)
clk_axi             in     1      none        register clock, 58.75 MHz, clk_core divided by two
rst_axi_n           in     1      async       register port reset, active low
s_axi_awaddr        in     16     clk_axi     write address
s_axi_awvalid       in     1      clk_axi     write address valid
s_axi_awready       out    1      clk_axi     write address ready
s_axi_wdata         in     32     clk_axi     write data
s_axi_wstrb         in     4      clk_axi     write byte strobes
s_axi_wvalid        in     1      clk_axi     write data valid
s_axi_wready        out    1      clk_axi     write data ready
s_axi_bresp         out    2      clk_axi     write response
s_axi_bvalid        out    1      clk_axi     write response valid
s_axi_bready        in     1      clk_axi     write response ready
s_axi_araddr        in     16     clk_axi     read address
s_axi_arvalid       in     1      clk_axi     read address valid
s_axi_arready       out    1      clk_axi     read address ready
s_axi_rdata         out    32     clk_axi     read data
s_axi_rresp         out    2      clk_axi     read response
s_axi_rvalid        out    1      clk_axi     read data valid
s_axi_rready        in     1      clk_axi     read data ready
irq                 out    1      clk_axi     interrupt, active high, level
clk_core            in     1      none        core clock, 117.5 MHz
rst_core_n          in     1      async       core reset, active low
scan_en             in     1      none        scan shift enable, low in functional mode
scan_mode           in     1      none        scan mode, low in functional mode
scan_in             in     8      chain       scan chain inputs, chain k on bit k
scan_out            out    8      chain       scan chain outputs, chain k on bit k
==================  =====  =====  ==========  =======================================================

The pixel port is on the west edge, the record port on the east edge, the register port and ``irq`` on
the north edge, and ``clk_core``, ``rst_core_n`` and the scan ports on the south edge.

2.2 Timing
----------

The clocks of the two modes are listed below. In the ``shift`` mode ``scan_en`` and ``scan_mode`` are high
and every clock runs at 20 MHz.

==========  ===============  ==============
Clock       func period      shift period
==========  ===============  ==============
clk_core    8.51 ns          50 ns
clk_axi     17.02 ns         50 ns
clk_pix     20.0 ns          50 ns
==========  ===============  ==============

The port delays are given below. An input delay is the time after the clock edge at which the outside
logic changes the input, and an output delay is the time before the next edge at which the outside logic
needs the output, both as a minimum and a maximum. Inputs are driven by an ``sg13g2_buf_2``. Outputs
drive 10 fF, except ``rec_valid`` and ``rec_data``, which drive 20 fF.

=====================================  ======  ============  ======================
Ports                                  Mode    Clock         Delay
=====================================  ======  ============  ======================
pix_valid, pix_data, pix_chan,         func    clk_pix       input, 0 to 8.0 ns
pix_sol, pix_eol
rec_valid, rec_data                    func    clk_core      output, 0 to 3.8 ns
s_axi_* inputs                         func    clk_axi       input, 0 to 7.7 ns
s_axi_* outputs, irq                   func    clk_axi       output, 0 to 7.7 ns
every input                            shift   its clock     input, 0 to 20 ns
every output                           shift   its clock     output, 0 to 20 ns
=====================================  ======  ============  ======================

The resets may fall and rise at any time, without relation to the clocks. Inside the block each is sampled
by a synchronizer in every clock domain that it clears, so that the domain is cleared and released at its own
clock edges (section 10).

3 Pixel port
============

A pixel is transferred on a rising edge of ``clk_pix`` with ``pix_valid`` high. There is no back-pressure,
and the port takes one pixel per cycle. A line is 512 pixels of one channel. Its first pixel carries
``pix_sol`` and its last carries ``pix_eol``, and ``pix_chan`` is taken from the first pixel. Lines of
different channels may follow each other in any order. The block sustains one line per 1,200 core
cycles, which covers lines sent back to back at 50 Mpixel/s.

A line is accepted when it has exactly 512 pixels, starts with ``pix_sol`` and carries ``pix_eol`` on pixel
511 and on no earlier pixel. The outcome of every other sequence is listed below. A framing error sets
STATUS.FRAME and increments FRAME_COUNT, and a dropped line sets STATUS.DROP and increments DROP_COUNT.

===============================================================  ==========================================
Sequence                                                         Outcome
===============================================================  ==========================================
``pix_sol`` inside a line                                        line in progress dropped, framing error,
                                                                 new line started
``pix_eol`` before pixel 511, or pixel 511 without ``pix_eol``   line dropped, framing error, pixels ignored
                                                                 up to the next ``pix_sol``
pixels outside a line, after reset or an accepted line           ignored, one framing error per run
line whose raw buffer is still in use (overrun)                  line dropped whole, counted as dropped
CTRL.ENABLE 0 at the line's first pixel                          line ignored, no count
===============================================================  ==========================================

A pixel transferred at a ``clk_pix`` edge is written into the pixel FIFO at the next ``clk_pix`` edge, and
the input stage takes it at the third ``clk_core`` edge after that write. The input stage samples
CTRL.ENABLE at that edge for the first pixel of a line, so a line already in progress is completed when
ENABLE is cleared. The cycle in which the input stage writes pixel 511 of an accepted line is the line's
commit cycle. A line therefore commits only after ``clk_pix`` has risen once more after its last pixel, and
``clk_pix`` must run continuously at its rated frequency, also after a line's last pixel. If it stops, the
line and its records wait until it runs again. ``rec_valid`` of the line's record 0 rises at the 2,654th
``clk_core`` edge after the ``clk_pix`` edge that follows the transfer of pixel 511, that is 2,655.4 to
2,656.4 core cycles after the transfer at 50 MHz, a spread of one cycle that the asynchronous crossing
gives.

4 Record port
=============

Each accepted line gives exactly R records, one per reflector, on R consecutive ``clk_core`` cycles,
reflector 0 first. ``rec_valid`` is high for one cycle per record, and there is no back-pressure. Reflector
r of a line leaves in core cycle 2640 + 3 + r after the line's commit cycle, so the latency does not depend
on the other channels. If a line's results are not complete at that time, they leave as soon as they are
and STATUS.LATE is set. Under the per-line budget (Ruidoso-LCI distance processor, section 10) this
does not happen.

The record fields are listed below.

=========  ======  ========================================================================
Bits       Width   Field
=========  ======  ========================================================================
[63:32]    32      fused position P, s16.16 fringes (0 if the peak is absent)
[31:16]    16      peak magnitude, u6.10 log2 of power
[15:8]     8       line sequence of the channel, counted from 0 after the core reset
[7:6]      2       channel
[5:3]      3       reflector
[2]        1       correction applied (0 if the peak is absent)
[1]        1       spare, 0 in the base revision (jump flag in the ECO revision)
[0]        1       peak present
=========  ======  ========================================================================

5 Register port
===============

5.1 Transactions
----------------

The register port is an AXI4-Lite slave with a 16-bit byte address and 32-bit data. It holds at most one
write and one read at a time, and a read and a write proceed independently of each other. The write
address and write data are accepted in either order or together. Address bits [1:0] are ignored, so every
access is to a whole 32-bit word.

The handshake timing is given below for an access to a register, where the edges are rising edges of
``clk_axi``.

=======================  =====================================================================================
Signal                   Behaviour
=======================  =====================================================================================
AWREADY, WREADY          high while no write is held, each low from its own handshake until the edge at which
                         the write response is taken
ARREADY                  high while no read is held, low from its handshake until the edge at which the read
                         data is taken
BVALID, BRESP            rise at the first edge after both the AW and W handshakes, held until taken
RVALID, RDATA, RRESP     rise at the first edge after the AR handshake, held until taken
=======================  =====================================================================================

A register write takes effect at the edge at which BVALID rises. A register read returns the value held
before the edge at which RVALID rises. ENTRY and HIST_PTR have this timing. Only the table words and the
history words (CAL, HIST_U, HIST_P) go through the core and take longer (section 8).

5.2 Responses
-------------

The response is OKAY unless one of the cases below applies, and then it is SLVERR. A write answered with
SLVERR changes nothing, and a read answered with SLVERR returns 0.

* The address is not in the register map, including a window with r >= R and an entry with
  e >= TRACK_ENTRIES.
* A write to a read-only location.
* A write whose WSTRB is not 4'b1111.
* An access to a core location (the Core column of section 6) while the core is in reset, that is while
  STATUS.CORE_READY is 0 at the edge at which the slave decodes the access. That edge is the first after
  the AR handshake for a read, and the first after the later of the AW and W handshakes for a write.
* A calibration or history access ended by a core reset before its acknowledge (section 10.2).

A refused access has the register timing of section 5.1.

6 Register map
==============

6.1 Map
-------

The locations are listed below. Offsets are byte addresses, c is the channel (0 to 3), r the reflector
(0 to R-1), e the entry (0 to TRACK_ENTRIES-1), w the table word (0 to 511) and a the history word (0 to
511). Locations marked core are answered by the core and are refused while the core is in reset. Reset
values are those after ``rst_axi_n``, except where the core reset is named. Reserved bits read 0 and
ignore writes.

======================  ==============  ======  ====  ============  ==========================================
Offset                  Name            Access  Core  Reset         Content
======================  ==============  ======  ====  ============  ==========================================
0x0000                  ID              RO      no    0x52550001    block identifier
0x0004                  CTRL            RW      no    0x00000000    [0] ENABLE
0x0008                  STATUS          W1C     no    see text      [0] DROP, [1] FRAME, [2] WRAP, [3] LATE,
                                                                    [8] CORE_READY (RO)
0x000C                  IRQ_ENABLE      RW      no    0x00000000    [3:0] enable of STATUS[3:0]
0x0010                  DROP_COUNT      RO      no    0x00000000    [15:0] dropped lines, saturating
0x0014                  FRAME_COUNT     RO      no    0x00000000    [15:0] framing errors, saturating
0x0018                  PARAMS          RO      no    see text      [5:0] TRACK_ENTRIES, [11:8] R
0x0020                  CAL_HOLD        RW      no    0x00000000    low half of the next table word
0x0040 + 4c             HIST_PTR[c]     RO      yes   0 (core)      [6:0] next history group of channel c
0x0100 + 0x40c          SCALE[c]        RW      no    0x00000000    [15:0] fringes per bin, u6.10
0x0104 + 0x40c          THRESH[c]       RW      no    0x00000000    [15:0] peak threshold, u6.10
0x0108 + 0x40c          DIR[c]          RW      no    0x00000000    [0] negate the phase
0x0120 + 0x40c + 4r     WINDOW[c][r]    RW      no    0x00000000    [8:0] LO, [24:16] HI
0x0400 + 4e             ENTRY[e]        RO      yes   0 (core)      [15:0] CORRECTIONS, [31] LOCK
0x4000 + 0x1000c + 8w   CAL[c][w] low   RW      yes   not reset     dark [15:0], gain [31:16]
0x4004 + 0x1000c + 8w   CAL[c][w] high  RW      yes   not reset     window [15:0], source position [31:16]
0x8000 + 4a             HIST_U[a]       RO      yes   not reset     unwrapped phase U of history word a
0xA000 + 4a             HIST_P[a]       RO      yes   not reset     fused position P of history word a
======================  ==============  ======  ====  ============  ==========================================

Every other address is unmapped. PARAMS reads 256 R + TRACK_ENTRIES (0x00000410 with 16 entries).
STATUS reads 0x00000100 after ``rst_axi_n`` while the core is out of reset, and 0 while it is in reset.

6.2 Control and status
----------------------

CTRL.ENABLE admits lines at the pixel port (section 3). It is sampled by the input stage at the first pixel
of each line.

STATUS[3:0] are sticky bits, each set by one event of the core. A write clears the bits written as 1 and
leaves the others. STATUS[8] reads 1 while the core is out of reset, as seen by the register port, and
ignores writes. The events are listed below.

=====  =======  ========================================================================
Bit    Name     Set when
=====  =======  ========================================================================
0      DROP     a line is dropped because its raw buffer is still in use
1      FRAME    a framing error is found at the pixel port
2      WRAP     a channel's history pointer returns to 0
3      LATE     a line's results leave the handover buffer after their fixed time
=====  =======  ========================================================================

DROP_COUNT and FRAME_COUNT count the DROP and FRAME events. They stop at 0xFFFF and are cleared only by
``rst_axi_n``.

6.3 Channel configuration
-------------------------

SCALE[c] is the channel's envelope scale in fringes per bin, at most 32.0 in use. THRESH[c] is the smallest
peak magnitude that counts as present, on the scale of the record's magnitude field. DIR[c] set to 1
negates the phase, for a sensor whose pixel index runs against wavenumber.

WINDOW[c][r] holds the bins LO and HI in which reflector r of channel c is searched. A window is valid when
1 <= LO <= HI <= 255, and any other window gives an absent peak, so the reset value turns every reflector
off. The windows of a channel lie at 0x0120 + 0x40c to 0x0120 + 0x40c + 4(R-1), and the rest of that
channel's block is unmapped. The configuration reaches the core as ``cfg_window`` entry e = c*R + r.

In the ECO revision the fringe order moves by one fringe per line at most, so an entry that is locked does
not follow a large step of its envelope. SCALE[c] and DIR[c] are written before the windows of channel c.
To change SCALE[c], DIR[c], a WINDOW[c][r] or the calibration table of a channel that is sending lines,
firmware writes every window of the channel invalid, waits until ENTRY[e].LOCK reads 0 for every entry of
the channel, makes the change, and writes the windows last. The next present peak of each entry then
acquires from its envelope. A reflector that moves more than 1.5 fringes between two lines of its channel
is not followed in the ECO revision, and its records carry the jump flag.

6.4 Tracker entries
-------------------

ENTRY[e] shows entry e = c*R + r of the tracker. CORRECTIONS counts the lines on which the entry's fringe
order was corrected and stops at 0xFFFF. LOCK is set while the entry follows its previous position and is
cleared by an absent peak. Both read 0 after the core reset. The register is read straight from the
tracker, so a read returns the value at the ``clk_axi`` edge at which RVALID rises.

6.5 Calibration tables
----------------------

Each channel has a table of 512 words of 64 bits, and word w of channel c is at 0x4000 + 0x1000c + 8w. The
low half at +0 holds dark [15:0] and gain [31:16], and the high half at +4 holds window [15:0] and
source position [31:16], in the formats of Ruidoso-LCI distance processor, section 2.

A write to a low half (of any word and any channel) writes CAL_HOLD and does not reach the table. It has
the register timing of section 5.1, and it is refused with SLVERR while the core is in reset, as at every
core location. A write
to a high half commits {WDATA, CAL_HOLD} to that word in one macro access, so the datapath never sees half
a word. CAL_HOLD keeps its value after a commit and can also be written directly. A read of either half
reads that half from the table.

6.6 History
-----------

Each history macro is split into four areas of 128 words, and word a = 128c + offset belongs to channel
c. A line of channel c writes its R results to the group of R words that starts at HIST_PTR[c], reflector
r at offset HIST_PTR[c] + r, and HIST_PTR[c] then moves to the next group. It returns to 0, setting
STATUS.WRAP, when fewer than R words remain in the area. An absent peak writes 0x80000000 to both words.
HIST_PTR[c] is read straight from the history unit at the edge at which RVALID rises.

7 Interrupt
===========

``irq`` is high while any bit of STATUS[3:0] is set together with its bit in IRQ_ENABLE. It comes from a
register on ``clk_axi`` and changes at the same edge as the bits that drive it. An event raises ``irq`` at
the ``clk_axi`` edge at which it sets its status bit, and a clearing write lowers it at the edge at which
BVALID rises, so a handler that waits for the write response sees ``irq`` low (or set again by a new
event). An event that arrives at the edge of a clearing write leaves its bit set, so no event is lost
between a read of STATUS and its clear.

8 Core accesses
===============

A calibration or history access is passed to the core through a four-phase handshake with the channel's
calibration port or the history unit. The slave raises the request, the core acknowledges with the data
for a read or after the macro write, the slave lowers the request, and the core lowers the acknowledge.
Only one core access is in progress at a time. A read and a write that both wait for the core are served
in turn, and when both are waiting in the same cycle the write goes first.

The slave's part of the timing is given below, in rising edges of ``clk_axi``.

==========================================  ========================================================
Step                                        Edge
==========================================  ========================================================
request raised                              third edge after the AR handshake, or after the later
                                            of the AW and W handshakes, when the acknowledge is low
                                            and no other core access is in progress, else the first
                                            later edge at which both hold
request lowered                             first edge at which the acknowledge is seen high
BVALID or RVALID raised                     first edge at which the acknowledge is seen low again
==========================================  ========================================================

The core's part is bounded as follows. A calibration port acknowledges an AXI access at most 950 core
cycles after it sees the request, because the input stage and the resampler have priority. The history
unit serves an AXI read after at most R core cycles of tracker writes. An access can also wait for one
core access of the other direction. The slave has no time-out.

9 Shared resources
==================

The table below gives the outcome wherever two requests meet on one location or resource.

=============================  ===========================================================================
Meeting                        Outcome
=============================  ===========================================================================
AXI, input stage and           Fixed priority: input stage, resampler, AXI. AXI waits within the bound of
resampler on a calibration     section 8. A pixel or output sample whose word is committed in the same line
macro                          uses either the old or the new 64-bit word, never a mix. Different words of
                               one line can come from before and after a table update, so a table that
                               must apply to whole lines is written while no line of that channel is in
                               flight (for example with CTRL.ENABLE 0).
AXI and tracker on history     Tracker writes go first, and an AXI read waits within the bound of section
                               8. A read of a word that the tracker writes at the same time returns its
                               old or new value. The groups before HIST_PTR[c] are complete.
Configuration written          SCALE, THRESH, DIR and WINDOW take effect on the first line of the channel
mid-line                       whose read-out by the peak picker starts after BVALID of the write. The
                               input stage samples CTRL.ENABLE at the line's first pixel.
AXI read and write on one      When a register read and write meet at one edge, the read returns the old
register                       value (section 5.1).
AXI read and commit on one     Served in turn by the core, the write first when both wait in the same
table word                     cycle. The read returns the old or the new word, never a mix.
Status event and clearing      The bit stays set, and the counter counts the event.
write at one edge
Low-half writes of two         CAL_HOLD is shared by every word and channel, and a commit uses the value
table words                    written last before its high half.
=============================  ===========================================================================

10 Resets
=========

10.1 Effect of each reset
-------------------------

Each reset pin is sampled by a synchronizer in every clock domain that it clears, and the domain's
registers are cleared at the clock edge at which the synchronizer's output falls and released at the edge
at which it rises. A register that reads another domain therefore sees a clear at one of its own clock
edges, as an ordinary change between ``clk_axi`` and ``clk_core``, which are timed together, or through the
pixel FIFO. The edges are listed below, counted from the fall and from the rise of the pin. A domain
cleared by two pins has a synchronizer for each and is released at the later of the two.

=====================================  ==========  =====================  ==================
Registers                              Clock       Cleared at edge        Released at edge
=====================================  ==========  =====================  ==================
pixel port, FIFO write side            clk_pix     3                      3
core units, FIFO read side             clk_core    2                      2
STATUS.CORE_READY (rst_core_n)         clk_axi     2 (falls)              2 (rises)
register port, and the core side of    clk_axi     1                      3
its calibration and history accesses
=====================================  ==========  =====================  ==================

The register port's synchronizer has two stages with an asynchronous clear and one register behind them, and
the handshake outputs and ``irq`` also fall at once with ``rst_axi_n`` (section 10.2). The pixel side's
three stages keep the FIFO's read side in reset before the write pointer returns to 0, which holds while the
``clk_core`` period is shorter than the ``clk_pix`` period.

The effect of each reset alone is listed below. No reset clears the calibration tables or the history
words.

==========  ================================================  ================================================
Reset       Clears                                            Other effects
==========  ================================================  ================================================
rst_pix_n   pixel port registers and both sides of the        The core and the register port run on. A line
            pixel FIFO                                        cut short is dropped as a framing error.
rst_core_n  every core unit (lines in flight, tracker         The register port and the configuration are
            entries, line sequences, history pointers),       kept. Core locations answer SLVERR.
            the pixel port registers and both sides of the
            pixel FIFO
rst_axi_n   the register port and every register of section   The core runs on. New lines are ignored (ENABLE
            6 held in it (configuration, status, counters,    0), and a line whose read-out starts after the
            CAL_HOLD), and the core side of a pending core    reset finds every window off.
            access, which is cancelled
==========  ================================================  ================================================

10.2 Accesses during and after a reset
--------------------------------------

While ``rst_axi_n`` is low, or its synchronized copy is, AWREADY, WREADY, ARREADY, BVALID, RVALID and
``irq`` are low and no transfer is taken. These outputs fall with the pin, without a clock. A transaction
that was open is lost without a response. A table commit cut this way leaves the word either unchanged or
holding the whole new value, never a mix of the two, so firmware reads the word back after the release to
learn which. The ready outputs rise at the fourth rising edge of ``clk_axi`` after ``rst_axi_n`` is
released (three edges of the synchronizer and one of the ready register), and a transfer offered in the
first cycle after the release is taken then. A core access after the release starts only once the core's
acknowledge is low.

While the core is in reset, the register port answers as usual for the locations that are not marked core
and refuses the core locations at once with SLVERR, without a request to the core. STATUS.CORE_READY falls
at the second rising edge of ``clk_axi`` after ``rst_core_n`` falls and rises at the second after its
release, by which time the core's own synchronized reset has been released. The core is cleared up to one
``clk_axi`` cycle before CORE_READY falls, and an access decoded in that cycle is answered by the cleared
core: ENTRY and HIST_PTR read their values after the core reset, and a table or history access waits for
its acknowledge. An access decoded at or before the edge at which CORE_READY rises is refused, and one
decoded after it is served. A core access that is waiting for its acknowledge when CORE_READY falls is
ended with SLVERR and its request is lowered. A commit ended this way may or may not have been written.
An access whose acknowledge was already seen completes with OKAY.

``rst_pix_n`` has no effect on the register port.

10.3 Minimum lengths
--------------------

Each reset must be held low for the time given below. The length covers the synchronizers of every domain
that the reset reaches and the longest handshake that it must end.

==========  ====================================  ========================================================
Reset       Minimum length                        Covers
==========  ====================================  ========================================================
rst_pix_n   4 clk_pix cycles                      pixel port synchronizers and the FIFO read side in
                                                  ``clk_core``
rst_core_n  4 clk_pix cycles and 8 clk_core       core synchronizers, the pixel port and FIFO write side
            cycles                                in ``clk_pix``, and CORE_READY in ``clk_axi``
rst_axi_n   8 clk_axi cycles                      the register port synchronizer and the core side of a
                                                  history read that waits behind a burst of 8 tracker
                                                  writes (R = 8)
==========  ====================================  ========================================================
