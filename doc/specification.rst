.. ============================================================================
.. specification.rst : Ruidoso-LCI block specification
.. ============================================================================

==========================================
Ruidoso-LCI distance processor
==========================================

1 Design
========

Ruidoso-LCI is the phase-refined distance processor of a four-channel fiber low-coherence interferometer
readout chip in IHP SG13G2. It turns spectrometer lines from four fiber gauges into fused reflector
positions for a nanopositioning servo. A line is one channel's 512 pixels. Lines of different channels
interleave in any order, and every line passes through the same chain of units.

The block is one flat level, ``ruidoso``, with 16 SRAM macros. The core runs at 117.5 MHz (8.51 ns),
the AXI4-Lite port at half that rate from the same source, and the pixel port at 50 MHz, asynchronous.

The chain is listed below with the clock of each unit.

=====  ==========================  =========  ===========================================
No.    Unit                        Clock      Work per line
=====  ==========================  =========  ===========================================
1      pix_capture, async_fifo     clk_pix    512 pixels into the core domain
2      input_stage                 clk_core   framing, dark, gain and window
3      raw_buffer                  clk_core   conditioned line, ping-pong
4      resampler                   clk_core   512 samples on uniform wavenumber
5      fft_engine                  clk_core   512-point real FFT with block floating point
6      peak_picker                 clk_core   R peaks, sub-bin refinement, envelope estimate
7      cordic                      clk_core   R phases, handover at a fixed latency
8      tracker                     clk_core   unwrap, fringe order, record
9      history                     clk_core   per-channel history of U and P
10     axi_regs                    clk_axi    AXI4-Lite slave, registers, interrupt
=====  ==========================  =========  ===========================================

R, the number of reflectors per line, is ``TRACK_ENTRIES/4``. Tracker entry e = c*R + r belongs to
channel c and reflector r. ``TRACK_ENTRIES`` may be any multiple of 4 from 8 to 32. It is set to 8,
so R = 2, because that value brings the synthesized logic nearest the planned 32,000 cells: the count
was 56,099 at 8, 61,394 at 16 and 72,337 at 32.

2 Number formats
================

All arithmetic is two's complement and wraps modulo its width unless saturation is named. A right
shift of a signed value is arithmetic, so it rounds toward minus infinity (floor). The formats used
between units are listed below.

======================  =========  ==============================================================
Quantity                Format     Notes
======================  =========  ==============================================================
Pixel                   u16        as received
Dark level              u16        calibration word [15:0]
Gain                    u2.14      calibration word [31:16]
Window                  u1.15      calibration word [47:32]
Source position s_k     u9.7       calibration word [63:48], in pixels
Conditioned sample      s16        raw buffer word
Resampled sample        s16        two per FFT word: even k in [15:0] (real), odd k in [31:16] (imag)
FFT word                s16 + s16  real [15:0], imaginary [31:16]
Line exponent           u4         sum of the block-floating-point shifts, 0 to 15
Power                   u32        re*re + im*im of stored values
log2 of power           u5.16      21 bits, from the table in section 6.3
Peak magnitude          u6.10      log2 of absolute power, that is log2(power) + 2 * exponent
Threshold               u6.10      same scale as the peak magnitude
Bin position            s9.10      bin * 1024 + fraction
Scale                   u6.10      fringes per bin, at most 32.0 in use
Envelope estimate E     s16.16     fringes
Phase                   u0.16      turns
U, P                    s16.16     fringes, wrapping modulo 2^16 fringes
======================  =========  ==============================================================

3 Pixel port and framing
========================

A pixel is transferred on a rising edge of ``clk_pix`` with ``pix_valid`` high. The first pixel of a
line carries ``pix_sol``, the last carries ``pix_eol``, and ``pix_chan`` is taken from the first
pixel. There is no back-pressure.

The core side checks the framing. A line is accepted when it has exactly 512 pixels, starts with
``pix_sol`` and carries ``pix_eol`` on pixel 511 and on no earlier pixel. The cycle in which the input
stage writes pixel 511 of an accepted line is the line's commit cycle.

* A ``pix_sol`` inside a line drops the line in progress and starts a new one. The drop counts as a
  framing error.
* A ``pix_eol`` before pixel 511, or pixel 511 without ``pix_eol``, drops the line as a framing error.
  Pixels are then ignored up to the next ``pix_sol``.
* A pixel outside a line is ignored. After reset and after an accepted line, the pixels before the next
  ``pix_sol`` count as one framing error. After a framing drop they are ignored without a count.
* A line that starts while the raw buffer it would use is still owned by the resampler is dropped
  whole and counted as a dropped line (overrun).
* While CTRL.ENABLE is 0 at ``pix_sol``, that line is ignored without any count.

A line refused at its start, because ENABLE is 0 or its buffer is still owned, is skipped up to the next
``pix_sol``, and nothing in it is counted. The pixel that breaks the framing is not written, and the
buffer of a dropped line is reused by the next line. A ``pix_sol`` inside a line counts a framing error even when the new line is then refused. ENABLE and the
ownership of the next buffer are sampled when the start-of-line pixel leaves the FIFO. Events that
coincide are queued and reported one after another, so no count is lost.

A pixel leaves the FIFO, its calibration word is requested in the next cycle, and its conditioned
value is written to the raw buffer nine cycles after it left the FIFO.

Each accepted line gets the channel's 8-bit line sequence number, which counts accepted lines of that
channel from 0 after reset, and a 12-bit commit time taken from a free-running core cycle counter.
The line tag carried through the chain is {commit time [21:10], sequence [9:2], channel [1:0]}.

4 Input stage
=============

For pixel p of channel c the input stage reads word p of calibration macro c with the highest
priority, so the word returns exactly two cycles after the request. The conditioned sample is:

.. code-block:: none

   d  = sat16(pixel - dark)                 signed 17-bit difference saturated to s16
   g  = sat16((d * gain) >>> 14)
   y  = sat16((g * window) >>> 15)

where sat16 clamps to -32768 .. 32767. The sample y is written to word p of the raw buffer that the
line uses. Raw buffers alternate by accepted line: line n is written to buffer n mod 2, counting
accepted lines of all channels.

5 Resampler
===========

The resampler starts a committed line once an FFT set is free to load. For output k = 0 .. 511 it
reads word k of the channel's calibration macro, whose source position s_k has the integer part
i = s_k[15:7] and the fraction f = s_k[6:0].

Pixels are read once and in ascending order through a two-sample window (y[j], y[j+1]) that starts
at j = 0. For each output, the window moves to

.. code-block:: none

   j' = min(max(i, j), j + 2, 510)

reading the j' - j new pixels, and the output is

.. code-block:: none

   w   = f      if i == j'
         0      if i <  j'          (table stepped back)
         128    if i >  j'          (table ran ahead, or i = 511)
   out = y[j'] + (((y[j'+1] - y[j']) * w) >>> 7)

so any table contents give 512 outputs and finish the line. Table reads run up to 16 words ahead of the
interpolation. A line takes 520 to 700 cycles from its start with the macro to itself, and at most 950
when the input stage takes 512 of every 1,203 cycles of the same macro. The AXI worst wait for a table
access is then 893 core cycles, and 950 is the stated bound. Legal tables have s_k non-decreasing,
s_(k+1) - s_k at most 1.5 pixels (192 in u9.7) and s_k at most 511.0, and for them the window never
stalls. Outputs are packed two per FFT word (word w = k/2, even sample in [15:0]).

6 FFT engine, picker and CORDIC
===============================

6.1 FFT
-------

The 512 real samples are taken as 256 complex points z[n] = x[2n] + i x[2n+1]. A radix-4 in-place
FFT of four passes forms Z[m] = sum z[n] exp(-2 pi i m n / 256), and the split pass forms the bins
X[k] = sum x[p] exp(-2 pi i k p / 512) for k = 0 .. 256 from Z[k] and Z[256-k]. Bank b of a set holds
the points whose base-4 digit sum is b modulo 4, at address n >> 2.

Before each pass, and before the split pass, the shift of that pass is chosen from the largest
magnitude M of any real or imaginary component of the data it reads:

=======================  ==========
M                        Shift
=======================  ==========
M <= 5792                none
5792 < M <= 23170        >>> 2
M > 23170                >>> 3
=======================  ==========

The line exponent is the sum of the five shifts. M is the largest component of the loaded line for the
first pass, and of the previous pass's stored outputs for the later passes and the split pass.

The radix-4 passes are decimation in frequency. Butterfly t of pass p reads the four points whose base-4
digit 3-p is q = 0 .. 3. Its sums u_q = sum over r of x_r (-i)^(rq) are exact, and each component is then
rounded half up, y = (u + 2^(s-1)) >>> s, or y = u when s = 0. Output 0 is stored as it is. Output q of 1
to 3 is first turned exactly by (-i)^(e >> 6), where e = q ((t mod 4^(3-p)) << 2p), and then

.. code-block:: none

   re = (y_re * C + y_im * S + 2^14) >>> 15
   im = (y_im * C - y_re * S + 2^14) >>> 15
   S  = T[2 (e mod 64)],   C = T[128 - 2 (e mod 64)]
   T[j] = floor(32768 sin(2 pi j / 512)),   j = 0 .. 128,   T[128] = 32768

The table is rounded toward zero, so every twiddle has a magnitude of at most one. The split pass takes
A = Z[k] and B = Z[256-k] and forms

.. code-block:: none

   E        = (A_re + B_re,  A_im - B_im)
   F        = (A_im + B_im,  B_re - A_re)
   P        = (F_re C + F_im S,  F_im C - F_re S),     S = T[k],  C = T[128-k]
   X[k]     = ((E_re 2^15 + P_re + r) >>> (16+s),  (E_im 2^15 + P_im + r) >>> (16+s))
   X[256-k] = ((E_re 2^15 - P_re + r) >>> (16+s),  (P_im - E_im 2^15 + r) >>> (16+s))
   r        = 2^(15+s)

The shift rule bounds every value, so saturation to s16 is a guard only, and the RTL asserts that it
never acts.

The digit-sum bank rule holds through the third pass. The fourth pass writes row t to bank
(q + g(L)) mod 4, where L is t with its base-4 digits reversed and g(L) = ds(L) + c mod 4 (c = 0 if
L0 != 0, else 3 if L1 != 0 and L2 >= 2, else 0 if L1 != 0, else 1 if L2 != 0, else 0). Every split pair
then lies in banks {0, 1} or {2, 3}, and the split pass handles two pairs every two cycles. The read-out
port hides the storage order: a read of bin k returns X[k] three cycles after the request, and bin 256
returns {0, X[256]}. A line takes 695 cycles from the end of its load to read-out, and read-out of the 257
bins takes 260.

6.2 Peak picker
---------------

The picker reads bins 0 .. 256 in ascending order and forms power = re*re + im*im. For each window
r of the line's channel, [lo_r, hi_r] with 1 <= lo_r <= hi_r <= 255, it keeps the first bin k0 with
the largest power, the powers at k0-1 and k0+1, and the complex value at k0. A window with lo > hi
or lo = 0 or hi > 255 yields an absent peak with magnitude 0.

6.3 log2 and refinement
-----------------------

log2 of a power x > 0 is formed from the position q of its leading one and the 16 bits m below it:

.. code-block:: none

   T[i] = round(65536 * log2(1 + i/64)),   i = 0 .. 64    (T[64] = 65536)
   a    = m[15:10],  t = m[9:0]
   L    = q * 65536 + T[a] + (((T[a+1] - T[a]) * t) >> 10)

with L = 0 for x = 0 and x = 1. For a power below 2^16, m is filled with zeros below bit 0. The magnitude is (L0 >> 6) + 2048 * exponent, saturated to 65535, and the peak
is present when its magnitude is at least the channel's threshold.

A window with lo = 0, hi > 255 or lo > hi gives a peak with every field 0. A valid window below the
threshold gives present = 0 with every other field computed. The denominator is negative only when k0
lies on a window edge and the neighbour outside the window is larger, and delta is then 0.

The refinement fits a parabola through the three log2 powers:

.. code-block:: none

   num   = Lp - Lm                       (signed)
   den   = 2 * (2*L0 - Lm - Lp)
   delta = 0                                     if den <= 0
           sign(num) * floor(|num| * 1024 / den) otherwise, clamped to -512 .. 511
   pos   = max(k0 * 1024 + delta, 0)
   E     = (pos * scale) >> 4             Q16.16 fringes

The parabola is exact for a Gaussian peak, so the window column of the calibration table must give the
line a Gaussian envelope that the line's ends do not cut off. The envelope estimate meets its accuracy only
for such a line.

6.4 CORDIC, centring and direction
----------------------------------

The CORDIC gives phi0 = atan2(im, re) in turns as u0.16. A negative re is first turned by half a turn,
(x, y) = (-re, -im) with z = 0.5 turn. x and y are 25 bits wide with 7 guard bits, and z counts 2^-20
turn, starting at +8 for rounding. Sixteen iterations i = 0 .. 15 follow: when y >= 0, x += y >>> i,
y -= x >>> i and z += A[i], otherwise the opposite, each shift taken from the values before the step.
A[i] = round(2^20 * atan(2^-i) / (2 pi)), which is 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
652, 326, 163, 81, 41, 20, 10 and 5, and phi0 = z[19:4]. The error is within 2 LSB for inputs of at
least 1/64 of full scale. The phase is moved to the line's centre and given the channel's
direction:

.. code-block:: none

   phi_c = phi0 + (k0 odd ? 0x8000 : 0) - 64 * k0          modulo 2^16
   phi   = direction ? -phi_c : phi_c                      modulo 2^16

6.5 Handover at a fixed latency
-------------------------------

The results of a line wait in the handover buffer, which holds two lines. Reflector 0 of a line is
handed to the tracker exactly RELEASE_LATENCY = 2640 core cycles after the line's commit cycle, and
reflector r follows r cycles later. If a line's results are not complete by then, they are handed
over as soon as they are, one cycle after the last CORDIC result and two cycles after the previous
line's handover at the earliest, and STATUS.LATE is set. Under the per-line budget this never happens.

7 Tracker
=========

Each entry e keeps P_prev[e] (s16.16), lock[e] and a 16-bit saturating count of corrections. For a
present peak of entry e on reflector r:

.. code-block:: none

   D    = (phi - P_prev[15:0])                          s16, wrapping
   U    = lock ? P_prev + sext(D)
               : E + sext((phi - E[15:0]) as s16)
   ref  = E                                             if r == 0 or reflector r-1 was absent
          P[r-1] + (E[r] - E[r-1])                      otherwise
   S    = ref - U + 0x8000
   n    = S[31:16]                                      s16
   P    = {U[31:16] + n, U[15:0]}
   corr = (n != 0)

Then P_prev[e] = P and lock[e] = 1, and the correction count of e increments when corr is 1. An absent
peak writes nothing, clears lock[e], and gives a record with position 0 and correction 0.

The loop is computed as S = P[r-1] + A with A = (E[r] - E[r-1]) - U + 0x8000 precomputed, so the only
one-cycle recurrence is P[r-1] to P[r]: one 32-bit add, one 16-bit add and a select.

7.1 Order rule of the ECO revision
----------------------------------

The functional ECO revision changes the order rule and record bit 1, and nothing else. The unwrap, the
reference, P = {U[31:16] + n, U[15:0]}, the write-back and the correction count stay as above. The rule is
stated on S = ref - U + 0x8000, read as a signed 32-bit number:

.. code-block:: none

   n    = +1   if S >  0x0001199A
          -1   if S < -0x0000199A                       (S <= 0xFFFFE665)
           0   otherwise
   corr = (n != 0)
   jump = S > 0x00020000 or S < -0x00010000             record bit [1]

In terms of the disagreement d = ref - U = S - 0x8000, a correction of exactly one fringe is made when
abs(d) > 0x999A, and the jump flag is set when abs(d) > 0x18000. The limit of 0.6 fringe has no exact
s16.16 value and is represented by 0x999A (39,322, about 0.600006 fringe), the nearest one. A disagreement
that equals a limit stays on the inner side: d = +-0x999A is not corrected, and d = +-0x18000 (exactly 1.5
fringes) is corrected by one fringe without the flag. The flag does not change P, which still moves by one
fringe at most. An absent peak gives a record with position, correction and jump all 0.

The outcomes beside each limit are listed below, with those of the base revision for comparison.

===========  ==============  =========  ==========  ==========
d (raw)      d (fringes)     n, base    n, ECO      jump, ECO
===========  ==============  =========  ==========  ==========
+0x00999A    +0.600006       +1         0           0
+0x00999B    +0.600021       +1         +1          0
-0x00999A    -0.600006       -1         0           0
-0x00999B    -0.600021       -1         -1          0
+0x018000    +1.5            +2         +1          0
+0x018001    +1.500015       +2         +1          1
-0x018000    -1.5            -1         -1          0
-0x018001    -1.500015       -2         -1          1
===========  ==============  =========  ==========  ==========

An entry acquires as in the base revision. While lock[e] is 0, after the core reset or after an absent peak
of its reflector, U is taken from the entry's own envelope estimate, U = E + sext((phi - E[15:0]) as s16),
so the integer part of U follows E by any number of fringes and the one-fringe limit never applies to this
step. With ref = E (reflector 0, or an absent predecessor) the acquiring line then has d in
[-0x7FFF, +0x8000], so n = 0 and jump = 0. With a present predecessor, ref = P[r-1] + (E[r] - E[r-1]) and
the rule above applies in full, as on any other line. A present peak sets lock[e]. An absent peak writes
nothing to P_prev[e] and clears lock[e], so the next present peak of that entry acquires again.

The limit holds along the chain of reflectors. Reflector r > 0 is judged against P[r-1] as the ECO rule
has fused it, so a disagreement that every reflector of a line shares, the usual form of an envelope
error, leaves them all in place or moves them all by the same fringe. A whole-fiber jump of more than 1.5
fringes therefore sets the flag on reflector 0, and also on a reflector behind it when the jump lies so near
a half fringe that their phase steps wrap different ways. The reflectors behind it follow it one fringe per
line. When reflector r-1 alone slips by more than 1.5 fringes, it is corrected by one fringe with the flag,
reflector r sees the remaining fringe as its own disagreement and is moved one fringe the other way for
that line without the flag, and both are corrected back on the next line.

Because the order moves one fringe per line at most, the ECO revision follows a reflector that moves at
most 1.5 fringes between two lines of its channel. A faster reflector falls one more fringe behind on
every line, with the flag set. A locked entry whose envelope moves far, because SCALE, DIR, WINDOW or the
calibration table of a channel in use has changed, is also followed one fringe per line, so such a change
is made with the channel's windows invalid until every entry of the channel has lost lock (Ruidoso-LCI
interface, section 6.3).

8 Record
========

A reflector is handed to the tracker in cycle t0, the cycle in which ``tk_valid`` is high, and its
record is on ``rec_data`` with ``rec_valid`` in cycle t0+3, so record r of a line leaves 2,643 + r
cycles after the line's commit cycle. ``rec_data`` holds the last record while ``rec_valid`` is low, and reads 0 after the core reset until the next record. A line's R records leave on R consecutive cycles, reflector 0 first.

=========  ======  ==============================================
Bits       Width   Field
=========  ======  ==============================================
[63:32]    32      fused position P, s16.16 fringes (0 if absent)
[31:16]    16      peak magnitude, u6.10
[15:8]     8       line sequence of the channel
[7:6]      2       channel
[5:3]      3       reflector
[2]        1       correction applied
[1]        1       spare, 0 in the base revision (jump flag in the ECO revision)
[0]        1       peak present
=========  ======  ==============================================

9 History
=========

Each history macro is divided into four 128-word channel areas, U in one macro and P in the other.
A line of channel c writes its R results into the next group of R consecutive words of area c,
reflector r at offset r, and the channel's pointer then moves to the next group. A group never
straddles the end of the area: the pointer returns to 0 when fewer than R words remain, and
STATUS.WRAP is set. An absent peak writes 0x80000000 to both words.

10 Per-line budget
==================

At 50 Mpixel/s a line arrives every 1,203 core cycles, and the block sustains one line per 1,200. The
budgets below hold for the worst order of channels. A set is occupied from the start of its load to the
end of its read-out, and each set has two line periods, 2,400 cycles, for that.

===========================================  ==================
Unit                                         Core cycles
===========================================  ==================
Input stage                                  paced by pixels
Resampler (loads the set)                    at most 950
FFT, four passes and the split pass          at most 850
Picker read-out                              at most 300
Refinement, after the set is released        at most 200
CORDIC                                       18 per reflector
Tracker                                      R
Set occupancy                                at most 2,100
Commit to reflector 0 at the tracker         2,640, fixed
===========================================  ==================

The fixed handover time is the sum of the worst cases up to the CORDIC (2,444 cycles at R = 8) with
margin, so the record latency does not depend on the channel of the following line.

11 Clocks and resets
====================

The three clocks are listed below. ``clk_axi`` is ``clk_core`` divided by two in the chip's clock generator,
and its rising edges coincide with every other rising edge of ``clk_core`` at the block's pins, so the two
are timed together and signals pass between them without synchronizers. A signal from ``clk_core`` that
``clk_axi`` must see is held for two core cycles. ``clk_pix`` is asynchronous to both, and the only path
from it into the core is the pixel FIFO.

==========  ==========  ========  ===============================================
Clock       Frequency   Period    Domain
==========  ==========  ========  ===============================================
clk_core    117.5 MHz   8.51 ns   datapath, memories, tracker, record port
clk_axi     58.75 MHz   17.02 ns  AXI4-Lite slave and registers
clk_pix     50 MHz      20.0 ns   pixel port registers, FIFO write side
==========  ==========  ========  ===============================================

Each reset pin is sampled by a synchronizer in every clock domain that it clears (two stages, three on the
pixel side, and for the register port two stages with an asynchronous clear and one register behind them),
so every register is cleared and released at a clock edge of its own domain, and a register that reads
another domain never sees a clear between its clock edges. Only the register port's handshake outputs and
``irq`` fall with ``rst_axi_n`` at once. The edges are given in the interface specification, section 10.1.
The effect of each reset alone is given below. The minimum lengths cover the synchronizers of every domain
the reset reaches and the longest handshake it must end.

==========  ===================================================  ==============================
Reset       Clears                                               Minimum length
==========  ===================================================  ==============================
rst_pix_n   pixel port registers, both sides of the pixel FIFO   4 clk_pix cycles
rst_core_n  every core unit, both sides of the pixel FIFO; AXI   4 clk_pix and 8 clk_core cycles
            accesses to core locations return SLVERR
rst_axi_n   the AXI slave and registers, and the core side of    8 clk_axi cycles
            every AXI request (a pending request is cancelled)
==========  ===================================================  ==============================

A calibration table word is written in one macro access, in a single ``clk_core`` cycle, with both halves
taken together from the AXI write data and CAL_HOLD. ``rst_axi_n`` clears the port's access state, the
write data and CAL_HOLD at the same ``clk_axi`` edge, so it cancels a commit that has not reached the macro
by that edge and leaves one that has. A commit cut by the reset leaves the word with its old value or the
whole new one, and the next line of that channel is processed with that word.

12 Idle power and clock gating
==============================

Each datapath unit is clocked through its own clock gate, open only while a line is in that unit, and
each memory wrapper has a gate of its own that opens for a datapath request or a pending AXI request.
The macros' clocks are never gated, because a macro with its memory enable low draws no clock power and a
gate would add its insertion delay to the read path. With no line arriving, only the clock trunk to the
gates, the FIFO's read side and synchronizers, ``axi_regs`` and the memory wrappers that firmware uses are
clocked. The target is standard-cell power in idle at most 15% of that at full load.

13 Scan
=======

Every flip-flop is a scan flip-flop. There are eight chains: six in the ``clk_core`` domain, one in
``clk_axi`` and one in ``clk_pix``. No chain mixes clock domains, and none ends on a synchronizer's first
stage. In the ``shift`` mode every clock runs at 20 MHz, ``scan_en`` and ``scan_mode`` are high, every clock
gate is open and the reset synchronizers pass their pins straight through.

14 RTL freeze
=============

The RTL is frozen at commit 70c0230: the files that ``design.json`` lists have not changed since. It was
first frozen at 41089a2, after the first full pass from the placed netlist to GDS, and after freeze an RTL
change needs a reason from a report, a review or a failing test, recorded in ``runs/``. Three changes have
been made since. The first two were for setup misses found in layout (runs record "RTL changes after the
first freeze"). In 2e59599 the calibration ports take a local copy of the AXI address and write flag as
they see the request, and the AXI slave registers the selected read data while the acknowledge is high. In
cff76ce the input stage chooses its calibration word with a select flip-flop for each port. Neither changes
a port's cycle timing. Against 41089a2, the workload run differs only in ``s_axi_rdata`` while RVALID is
low, because the data of a calibration or history read now appears with RVALID and no longer some cycles
before it. Against 2e59599 it does not differ.

In 0903577 every domain samples its reset pins at its own clock edges (section 11), because a reset that
cleared registers between clock edges was read by registers that it does not clear (runs record
"Reset-domain crossings"). In 70c0230 the register port's handshake outputs become registers of their own,
cleared at once by ``rst_axi_n``. The ready outputs now rise one ``clk_axi`` edge later after ``rst_axi_n``,
and the clears and CORE_READY follow the edges of the interface specification, section 10.1. Against
cff76ce the workload run first differs 233 ns into the run, where AWREADY, WREADY and ARREADY rise one edge
later after the first release of ``rst_axi_n``. Against 0903577 it does not differ. The cycle-for-cycle
port comparison takes 70c0230 as its reference (``tests/compare/frozen.txt``).
