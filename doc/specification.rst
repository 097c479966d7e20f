Dasyure-FPN specification
=========================

Dasyure-FPN removes column fixed-pattern noise from the raw Bayer stream of
one sensor port of a cinema and scientific camera ISP. It takes eight 14-bit
samples per cycle at 1.45 GHz from the sensor-interface block, subtracts a
stored offset for each column, saturates, and passes the beat on to the
demosaic stage five cycles later. In parallel it estimates the column offsets
from the same raw stream, and between frames it blends that estimate into the
stored offsets, which the next frame then uses. The camera SoC holds two
copies, one per sensor port.

The block is one level, ``dasyure_fpn``, implemented flat on ASAP7 with M8,
M9 and the vias above M7 removed. It holds about 80,000 standard cells and 36
``fakeram_256x128`` macros. This document is the plan of record: the function
that the testbench and the reference model check, the number formats, the
pipeline, and the sizes and margins that the floorplan and clocking rest on.
The ports and registers are listed in the interface description, and the
floorplan is derived in the floorplan notes.

Data format
-----------

A beat carries eight samples. Sample ``k`` (0 to 7) sits in
``tdata[14k+13:14k]`` and belongs to column ``8b + k`` of beat ``b`` of the
line. ``tuser`` marks the first beat of a frame and ``tlast`` the last beat of
each line. Lines are 64 to 8,192 columns wide in steps of 32 columns, so a
line has ``B = W / 8`` beats, a multiple of four from 8 to 1,024.

In what follows ``x[y][c]`` is the raw sample at line ``y`` and column ``c``
of a frame, ``W`` the configured width in columns, ``H`` the configured height
in lines, and ``>>>`` an arithmetic shift right (a floor division by a power
of two).

Number formats
~~~~~~~~~~~~~~

===================  =========  ===========================================
quantity             width      format
===================  =========  ===========================================
sample               14         unsigned DN, 0 to 16,383
offset ``o[c]``      16         signed, 6 fraction bits (about +-512 DN in
                                steps of 1/64 DN)
drift ``d``          16         signed, 6 fraction bits
variance ``p[c]``    16         unsigned, residual units squared (scale free)
residual ``r``       5          signed, 2 fraction bits (1/4 DN), clipped
                                to +-CLIP
statistics word      32         ``{sum[13:0], lo[8:0], hi[8:0]}``
gain ``K``           8          unsigned, 8 fraction bits, 0 to 128 (1/2)
===================  =========  ===========================================

Correction
----------

Every beat that the block accepts is corrected, inside or outside a frame.
For a beat at line counter ``y`` and beat counter ``b`` the offset word of
beat ``b`` is read and each sample gets

.. code-block:: text

   t      = bitrev6((y + c) mod 64)          0 to 63
   a      = (o[c] - d + t) >>> 6             whole DN, signed
   out    = min(16383, max(0, x - a))

where ``c = 8b + k`` and ``bitrev6`` reverses the six bits of its argument.
Over any 64 consecutive lines a column sees every threshold ``t`` once, so its
applied offset averages exactly ``(o[c] - d) / 64`` DN, and the applied set
is zero-mean whenever the stored set is. Because the threshold also steps
along the line, the rounding errors of neighbouring columns do not add up to
a line-wide shift (an ordered dither indexed by the line alone would move
whole lines by up to 1 DN).

With ``CONTROL.CORRECT`` at 0 the samples pass unchanged (``a = 0``). The
offset memory holds all 8,192 columns, so a beat beyond the configured width
(a late ``tlast``) is corrected with whatever its address holds, zero after
reset unless an earlier, wider frame was blended.

The output beat carries the input beat's ``tuser`` and ``tlast``. With
``m_axis_tready`` high a beat accepted at clock edge E0 completes its output
transfer at edge E5, a latency of 5 cycles.

Clipped samples
~~~~~~~~~~~~~~~

From release 1.1 the block counts the output samples whose correction was
clipped, so that firmware can see offsets or a black level that drive the
output into its rails. A sample is clipped when ``x - a`` is below 0 or above
16,383, that is when ``out`` differs from ``x - a``. With ``CORRECT`` at 0,
``a`` is 0 and no sample is clipped, so such a frame counts 0.

The count covers the beats of one frame: from the ``tuser`` beat that opens it
to the ``tlast`` beat that closes it on its configured last line (see "Frame
control"). A geometry error does not end a frame, so a frame with errors is
counted like any other, with the ``tuser`` beat of a ``START_ERROR`` and the
beats of lines of the wrong length included. Beats in idle, that is
``OUTSIDE_ERROR`` beats and lines after the close, are corrected but not
counted.

When a frame closes, its total goes to ``CLIPPED`` and the next count starts
from zero. Both the running count and ``CLIPPED`` stop at 0xFFFF_FFFF, which
then reads as "at least". A frame of the largest geometry, 8,192 by 16,383
samples, has fewer than 2^28 samples, so only lines whose ``tlast`` comes far
too late or never can take a frame's count that far.

=========================================  ======================================
event                                      ``CLIPPED``
=========================================  ======================================
closing beat accepted at edge E0           new total from edge E0 + 5
read accepted at edge E0 + 5 or earlier    previous total (a read in the cycle of
                                           the update returns the old value)
read accepted at edge E0 + 6 or later      new total
``rst_n`` asserted                         0 from the second ``clk`` edge of the
                                           reset; the frame in progress is lost
                                           and the register holds 0 until the
                                           first frame after the reset closes
``s_axil_aresetn`` alone                   unchanged; the frame in progress runs
                                           on and is published when it closes
=========================================  ======================================

A read is accepted on the ``s_axil_aclk`` edge on which ``s_axil_arvalid`` and
``s_axil_arready`` are both high. Since ``s_axil_aclk`` has an edge at every
second ``clk`` edge, the total becomes readable either on the edge after the
update or two edges after it, that is one or two ``clk`` cycles after the
closing beat's output transfer at E5. The count takes two stages after E3
because the clipped flags of the eight samples are registered beside their
lanes before they are added.

Clip flag
~~~~~~~~~

From release 1.2, ``STATUS[3]`` (``CLIP_SEEN``) is a sticky flag for the
same samples. Every sample that ``CLIPPED`` counts sets it, and it stays set
until software writes 1 to it. Firmware polls it to learn whether any frame
since its last clear was clipped, since ``CLIPPED`` holds only the last
complete frame. With ``CORRECT`` at 0 nothing is clipped, so the flag is never
set.

The clear follows the rules of the error bits. A write to ``STATUS`` with
``wstrb[0]`` and ``wdata[3]`` high, accepted on the ``s_axil_aclk`` edge W,
clears the flag on the ``clk`` edge W + 1, the edge on which it clears bits
2:0. It acts once, and the register clock's hold of the write changes
nothing. We take the edges W + 1 and W + 2 as the cycle of the clearing
write. A clipped sample that sets the flag on either of them leaves it set,
and one that set it on edge W or earlier is cleared.

=========================================  ======================================
event                                      ``STATUS[3]``
=========================================  ======================================
clipped beat accepted at edge E0           1 from edge E0 + 5
read accepted at edge E0 + 5 or earlier    the value before the beat
read accepted at edge E0 + 6 or later      1
write of 1 accepted at edge W              0 from edge W + 1, unless a clipped
                                           beat sets it on edge W + 1
read accepted at edge W                    the value before the write
read accepted at edge W + 2 or later       the value after the clear
write of 0, or with ``wstrb[0]`` low       unchanged
``rst_n`` asserted                         0 from the second ``clk`` edge of the
                                           reset, and read as 0 while the status
                                           is hidden
``s_axil_aresetn`` alone                   unchanged; a write of 1 accepted on
                                           the edge that first samples it low
                                           leaves bit 3 set
=========================================  ======================================

A write is accepted on the ``s_axil_aclk`` edge on which ``awvalid``,
``awready``, ``wvalid`` and ``wready`` are all high, and its response
``bvalid`` rises on that edge. Bit 3 is cleared by an accepted write whose
response rises. ``s_axil_aresetn`` affects a clear in flight in two ways. A
write still pending when the reset arrives (``awready`` high but the valids
dropped) is never accepted and clears nothing. A write accepted on the very
edge that first samples the reset low gets no response, and it leaves bit 3
set, while it still clears bits 2:0 as in releases 1.0 and 1.1, whose clear
follows the acceptance alone. The flag's own value is reset by ``rst_n``
alone.

Pipeline
~~~~~~~~

======  ==========================================================  ==========
edge    stage                                                       place
======  ==========================================================  ==========
E0      input register at the pins; offset macro ``b[1:0]`` reads   notch edge
        word ``b[9:2]`` from a beat counter replica, every cycle
        that ``s_axis_tready`` is high, whatever ``s_axis_tvalid``
E1      offset word registered beside the macro; samples move one   arm
        stage towards the output
E2      ``o - d + t`` per column, shifted to whole DN               arm
E3      subtract and saturate                                       arm
E4      output FIFO head register, drives ``m_axis``                left edge
======  ==========================================================  ==========

The output FIFO holds at least the pipeline depth plus the credit return
delay. ``s_axis_tready`` comes from a register at the notch edge and is high
only when a FIFO credit is free, the core is out of reset and its memories are
cleared, and no frame-end pass is running or starting. With ``m_axis_tready``
held high, ``s_axis_tready`` therefore never drops inside a frame, and the
block sustains one beat per cycle, 11.6 Gpixel/s. ``m_axis_tready`` reaches
only registers at the left edge.

Estimation
----------

Estimation runs on the raw samples of every line ``L`` from 4 to ``H - 1`` of
a frame, for the centre row ``r = L - 2``, when ``CONTROL.ESTIMATE`` is set.
The line buffer keeps the four lines before the current one, so the window of
a column holds rows ``r - 2`` to ``r + 2``.

Row selection
~~~~~~~~~~~~~

A centre row ``r`` is used when ``(r >>> 1) mod STRIDE == 0``. The stride
counts line pairs, so both rows of a selected pair are used and every column
sees both of its colours. The selected pairs of a frame are numbered
``j = (r >>> 1) / STRIDE``, from 1 for the first. A 4-lane build uses ``j``
to choose the beats it estimates (see "Four lanes" below).

Residual
~~~~~~~~

For each used centre row ``r`` and each column ``c`` of the configured width,
the same-colour neighbours are ``cl = c - 2`` and ``cr = c + 2``. At the ends
of a line the missing neighbour is replaced by the other one (``cl = c + 2``
for ``c < 2``, ``cr = c - 2`` for ``c > W - 3``), so the end columns are
estimated like the rest and the largest gain of the high-pass stays 2.

.. code-block:: text

   s(j)  = x[r-2][j] + x[r][j] + x[r+2][j]
   hs    = 2 s(c) - s(cl) - s(cr)                    three-row sum, high-passed
   ho    = 2 o[c] - o[cl] - o[cr]                    stored offsets, high-passed
   res   = ((hs * 2731) >>> 12) - (ho >>> 5)         1/4 DN
   r     = min(CLIP, max(-CLIP, res))

``hs / 6`` is the high-pass of the three-row mean in DN and ``ho / 128`` that
of the stored offsets, so ``res`` is four times their difference
(``2731 / 4096`` stands for ``2 / 3``). Subtracting the offsets' high-pass
makes the statistics measure what the current offsets leave behind. Without
it the loop settles on the high-pass of the pattern: an isolated 8 DN stripe
would become two 4 DN stripes. The offsets used are the stored ones, ``o``,
not the applied ones, because ``d`` and the dither have no high-pass.

Gradient gate
~~~~~~~~~~~~~

A residual is accepted only when all of these hold:

.. code-block:: text

   thr = min(16383, (THRESHOLD * GAIN) >>> 4)
   gh  = max(|x[r][c] - x[r][cl]|, |x[r][c] - x[r][cr]|)                < thr
   gv  = max(|x[r][c] - x[r-2][c]|, |x[r][c] - x[r+2][c]|,
             |x[r-1][c] - x[r+1][c]|)                                  < thr
   none of x[r-2..r+2][c], x[r][cl], x[r][cr] is 0 or >= FULL_SCALE

The last rule rejects clipped samples. In an overexposed frame every sample
sits at full scale, every gradient is zero and the residual is only the
offsets' own high-pass, which would wash the learned offsets out. With the
rule no residual is accepted, the column stays below ``N_MIN`` and its offset
is held.

Column statistics
~~~~~~~~~~~~~~~~~

Each column has a 32-bit word ``{sum, lo, hi}``. An accepted residual ``r``
updates it as follows, unless ``hi`` or ``lo`` already equals 511, in which
case the word is frozen and takes no more samples:

.. code-block:: text

   hi  = hi + 1     if r >= 0
   lo  = lo + 1     if r < 0
   sum = sum + r    for every accepted r

With ``CLIP`` at most 8 the sum stays within ``8 x 1,021``, inside its 14
bits, so only the counts can saturate, and freezing the whole word keeps
``sum / n`` a true clipped mean. The words are zero at the start of every
frame, because the reset clear and every frame-end pass write zeros over all
the columns that a frame can touch.

For a 7,680 x 4,320 frame every column sees 4,316 centre rows. At stride 1
the counts reach 511 after about the first 1,022 accepted rows and the rest
of the frame is not used. A stride of 5 uses 862 rows spread over the whole
height and never saturates. The stride should be set to at least
``ceil((H - 4) / 1022)`` for a frame of height ``H``.

Frame-end pass
--------------

A frame closes when the ``tlast`` beat of its configured last line is
accepted. On that edge ``s_axis_tready`` and the correction's read enable drop,
and the frame-end pass starts once the estimator has drained and the read
enable has been off for a cycle. The pass is a blend when no beat of the
frame, its closing beat included, had an error and estimation was enabled at
its start, otherwise a clearing pass that only writes zeros to the
statistics. Either pass covers the
``B`` beats of the configured width. After a blend the drift is computed
again. ``s_axis_tready`` rises when the pass is done, so the next frame's
first beat is always corrected with the new offsets.

Blend
~~~~~

For every column ``c`` of the width, with ``n = hi + lo``:

.. code-block:: text

   base  = o[c] - d                                     17 bits signed
   if n >= N_MIN:
       m     = sign(sum) * floor(|sum| * 16 / n)        1/64 DN, |m| <= 128
       pn    = p[c] * n
       K     = 128 if pn >= R else floor(256 * pn / (pn + R))
       step  = (K * m) >>> 8
       leak  = trunc(base / 2^LEAK) if LEAK > 0 else 0  towards zero
       o[c]  = sat16(base - leak + step)
       p[c]  = min(65535, ((p[c] * (256 - K)) >>> 8) + Q)
   else:
       o[c]  = sat16(base)
   statistics word of c = 0

``sat16`` saturates to -32,768 to 32,767. The gain ``K = P n / (P n + R)``
is a Kalman-style gain from the column's variance and sample count. Because
the residual filter's high-pass has a largest gain of 2, ``K`` is capped at
1/2 and the loop converges without overshoot. The variance never falls below
``Q``, so a column keeps learning. After reset the variances are set to
``P0`` (full scale by default), never to zero, which would hold ``K`` at zero.

The leak pulls an updated offset towards zero by ``2^-LEAK`` of itself at
every blend. It keeps the loop from learning smooth scene content that the
high-pass passes only weakly. A static shading of period 128 columns passes
the high-pass with a gain of about 0.0048, so at ``K = 1/2`` it feeds 0.24% of
itself into the offsets at every blend. Against a leak of 1/32 (the default,
``LEAK = 5``) the offsets settle at 0.0024 / (0.0024 + 0.031), about 7% of
such a shading, where without a leak they would take all of it. The price is
a residual stripe. An isolated stripe is not a single spatial frequency: its
sharp part passes the high-pass with a gain near 1 and is lost only by about
0.031 / (0.5 + 0.031), some 6%, but its smooth part passes weakly and the leak
holds that part back as it does a shading. On a flat field without noise
(1,500 DN, 64 columns, 136 lines, default settings) the reference model
settles a stripe 8 DN above its neighbours at about 1.0 DN left on its
column and 0.7 DN of the same sign two columns either side, where the
offsets take the opposite sign, with about 1.6 DN left after 24 blends. A
stripe 8 DN below its neighbours settles at about 1.7 DN, since the floor
divisions of the residual favour the negative side. A smaller ``LEAK``
trades less stripe for more learned shading. Columns below ``N_MIN`` get no
leak, so their offsets are held through frames in which nothing is
accepted.

Drift
~~~~~

After a blend the drift becomes the mean of the new offsets over the width:

.. code-block:: text

   S = sum of o[c] for c = 0 .. W-1
   d = sign(S) * floor(|S| / W)

The correction subtracts ``d``, and the next blend removes it from the stored
offsets (``base = o - d``), so the stored set does not wander. A clearing pass
leaves ``d`` unchanged.

Frame control
-------------

The block counts beats ``b`` within a line and lines ``y`` within a frame.
``tlast`` ends a line (``b`` returns to 0, ``y`` counts up) and the beat
counter wraps at 1,024. The counters also run in idle, where ``y`` counts on
from the frame's last line and wraps at 16,384. Both are 0 after ``rst_n``.
The states are:

==========  ===========================================================
state       meaning
==========  ===========================================================
clear       after ``rst_n``: statistics and offsets written to zero and
            variances to ``P0``, 256 cycles; ``s_axis_tready`` low
idle        no frame open; beats are corrected but not estimated
frame       a frame is open
pass        frame-end pass; ``s_axis_tready`` low
==========  ===========================================================

A beat with ``tuser`` accepted in idle opens a frame at ``y = 0, b = 0``. On
that edge the core copies every setting register (``CONTROL``, ``GEOMETRY``,
``GATE``, ``FULL_SCALE``, ``ESTIMATOR``, ``NOISE_R``, ``PROCESS_Q``), so a
frame runs with one consistent set. Beats in idle are corrected with the
settings of the last frame, or of the clear after ``rst_n`` while no frame
has started since. Errors set sticky bits in ``STATUS``:

=====================  =====================================================
bit                    set by
=====================  =====================================================
``WIDTH_ERROR``        a ``tlast`` beat at ``b != B - 1``, or a beat at
                       ``b = B - 1`` without ``tlast``, in a frame
``START_ERROR``        a ``tuser`` beat while a frame is open
``OUTSIDE_ERROR``      a beat without ``tuser`` in idle: lines beyond the
                       configured height, or a stream picked up mid-frame
=====================  =====================================================

Each bit is set on edge E0 + 3 for the beat accepted at E0, so a read
accepted at E0 + 4 or later returns it.

An error in a frame marks it bad. A bad frame still runs to its configured
last line and closes there, and its pass only clears the statistics. A
``tuser`` inside a frame is not a new start: the block resynchronizes on the
first ``tuser`` in idle. Lines after the close are corrected but not
estimated. Correction runs with the last good offsets throughout.

Pass length and vertical blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass takes ``B`` cycles for the beats plus the estimator drain, the blend
pipeline and the drift division, and is bounded by ``B + 96`` cycles. A
sensor that leaves at least ``B + 96`` cycles between the last beat of a frame
and the first beat of the next never sees ``s_axis_tready`` drop. At 8,192
columns that is 1,120 cycles, 0.77 us, far below the vertical blanking of any
practical sensor mode. A 4-lane build blends two cycles a beat, so there the
bound is ``2B + 96`` cycles, 2,144 cycles or 1.48 us at 8,192 columns.
``STALLS`` counts the ``clk`` edges that find ``s_axis_tvalid`` high and
``s_axis_tready`` low from the edge after a frame's closing beat until
``s_axis_tready`` rises, and from the fourth edge that samples ``rst_n`` high
until the clear ends. Edges at which only a full output FIFO holds
``s_axis_tready`` low are not counted.

Memories
--------

All 36 macros are ``fakeram_256x128``: 256 words of 128 bits, one access per
cycle, read data 218 ps after the clock in a typical-only view. Each wrapper
asserts in simulation that its macro sees at most one access per cycle.

==============  =====  ======================================================
group           count  organization
==============  =====  ======================================================
line buffer     20     slot ``s`` (line mod 5) by quarter ``q = b[1:0]``, word
                       ``b[9:2]``, samples in bits 111:0. Each beat writes the
                       current slot and reads the other four, all in quarter
                       ``q``
statistics      8      even bank (columns 0 to 3 of a beat) and odd bank
                       (columns 4 to 7), four macros each on ``b[1:0]``, word
                       ``b[9:2]``, 32 bits a column. Read at t, written back
                       at t + 2. One bank of eight at 4 lanes (see "Four
                       lanes")
offsets         4      macro ``b[1:0]``, word ``b[9:2]``, 8 columns of 16 bits
variances       4      as offsets
==============  =====  ======================================================

A statistics macro is touched at most once every four beats, so its
read-modify-write never meets itself when the width is a multiple of 32
columns. The blend reads beat ``j`` and writes it back a fixed number of
cycles later that is not a multiple of four, so its read and its write-back
never fall on one macro in the same cycle.

Clocks, resets and modes
------------------------

===============  ============  ==============================================
clock            period        domain
===============  ============  ==============================================
``clk``          0.6896 ns     pixel path, estimator, blend, status
``s_axil_aclk``  1.3792 ns     AXI4-Lite slave and the setting registers
===============  ============  ==============================================

Both clocks come from one PLL and arrive edge-aligned at the pins, every
second ``clk`` edge with an ``s_axil_aclk`` edge. Paths between them are
ordinary synchronous paths, with no exception and no synchronizer. The two
clock trees are balanced against each other by the flow's own clock script.

Both resets are synchronous and active low. Each is registered at its pin and
spread by a pipelined tree, so the logic behind it leaves reset three cycles
of its own clock after the pin rises.

=====================  ===========  =============================================
reset                  minimum      effect
=====================  ===========  =============================================
``rst_n``              16 ``clk``   clk domain to reset values: stream state,
                       cycles       FIFO, status and counters. Then the clear
                                    runs and ``s_axis_tready`` rises within 300
                                    cycles of the pin rising. Setting registers
                                    are untouched. Status reads during it return
                                    reset values
``s_axil_aresetn``     8            AXI4-Lite handshakes held low and setting
                       ``s_axil``   registers to their defaults. The core keeps
                       cycles       its copies and takes the defaults at the next
                                    start of frame, and ``VAR_P0``'s at the next
                                    clear, so the current frame runs on
=====================  ===========  =============================================

The minimum lengths cover the pin register, the reset tree, and every
pipeline and handshake behind them. No port accepts a transfer while the
logic behind it is in reset: ``s_axis_tready`` stays low through the clear,
and ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` stay low
until the AXI4-Lite logic has left reset.

Clock gates sit behind ``fpn_clock_gate``, with ``scan_en`` on the test
enable. They stop the estimator when estimation is off, the blend outside its
pass, and the setting registers between writes. Every gate's enable includes
its domain's reset, because a synchronous reset only acts on a clock edge.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1
and runs both clocks at 10 ns. Full scan uses SDFH flops in eight chains,
seven on ``clk`` (``scan_in[6:0]``) and one on ``s_axil_aclk``
(``scan_in[7]``), so no chain crosses clocks. The chains invert because SDFH
has only QN.

Units
-----

=======================  ====================================================
module                   function
=======================  ====================================================
``fpn_stream_in``        input register, beat and line counters, frame
                         control and errors, credits and ``s_axis_tready``
``fpn_line_buffer``      five line slots, the 5-row window
``fpn_window_split``     at 4 lanes only: taken beats, holding register,
                         halves to the lanes
``fpn_residual_filter``  three-row sums, high-passes, residual per lane
``fpn_gradient_gate``    gradients, clipped-sample rule, accept per lane
``fpn_column_stats``     statistics read-modify-write, clearing
``fpn_blend``            frame-end blend per lane
``fpn_offset_store``     offset and variance macros, their ports
``fpn_correction``       dither, subtract and saturate, clipped samples
                         per beat
``fpn_clip_count``       clipped samples of a frame, ``CLIPPED`` (release 1.1)
``fpn_drift``            sum of the new offsets and the division by ``W``
``fpn_stream_out``       output FIFO, credit return
``fpn_axil_regs``        AXI4-Lite slave, setting and status registers
``fpn_sram_256x128``     macro wrapper, the only place naming the macro
``fpn_clock_gate``       clock-gate wrapper, the only place naming the cell
=======================  ====================================================

``LANES`` sets the width of the filter, gate, statistics update and blend,
and takes the value 8 or 4. The planned and laid-out value is 8, so every
beat is estimated and the blend takes one beat per cycle. At 4 lanes the
estimator takes every other beat, as the next section describes, and
``fpn_window_split`` sits between the line buffer and the filter and gate.
Values 5 to 7 are not offered, because the estimator must take whole beats
at a fixed cadence, and the RTL stops elaboration for any value other than 4
and 8.

Four lanes
----------

A 4-lane build has the same ports, registers, correction and latency as the
8-lane one. Only the estimator and the blend change: each column is estimated
on half of the used centre rows, and the frame-end pass takes two cycles a
beat. The build is simulated and synthesized (64,855 cells, run lanes4-1),
but it has no floorplan yet.

Beat selection
~~~~~~~~~~~~~~

Selected pair ``j`` takes the beats ``b`` with ``b mod 2 = j mod 2``, so the
first selected pair of a frame takes the odd beats, the second the even
beats, and so on. Each taken beat keeps the lanes for two cycles, columns 0
to 3 and then columns 4 to 7. Since the alternation counts selected pairs
and not line pairs, every column gets both rows of every other selected pair
at any stride, and with them both of its colours. Counting line pairs would
not do: at a stride of 2 or 4 every selected pair is an even line pair, and
the odd beats would never be estimated.

A column sees half as many rows as at 8 lanes, so its counts saturate after
about 2,044 centre rows, and the stride should be at least
``ceil((H - 4) / 2044)``.

Holding register
~~~~~~~~~~~~~~~~

Inside a line the taken beats are at least two cycles apart. Where an odd
selected pair ends and an even one begins with no horizontal blanking, two
taken beats come back to back. At stride 1, for example, row 3 ends pair 1,
which takes the odd beats, with its taken beat ``B - 1`` on cycle ``t``, and
row 4 opens pair 2 with its taken beat 0 on cycle ``t + 1``. The second beat
then waits one cycle in a holding register at the estimator's input. The
lanes stay one cycle behind through the rest of the even pair. Where that
pair ends, beat 1 of the next odd pair comes at least three cycles after the
last taken beat, which clears the lag. One register is therefore always
enough, and the unit asserts in simulation that it never finds it full.

The window reaches ``fpn_window_split`` for the rows of selected pairs only,
two rows a pair, so the unit finds ``j`` by counting window rows since the
last frame-end pass or reset.

Statistics and blend
~~~~~~~~~~~~~~~~~~~~

The estimator tags each half beat with ``g = 2b + h`` for half ``h`` of beat
``b``. The eight statistics macros form one bank of four columns a word:
half beat ``g`` lives in macro ``g mod 8`` at word ``b[9:2]``. In any four
cycles in a row the lanes' half beats fall in four different macros, so a
read-modify-write, written back two cycles after its read, never meets
another access to its macro.

The pass steps through the ``2B`` half beats, one a cycle, through four
blend lanes. The offset and variance words of a beat are read once, with the
statistics of its first half, and the lanes take the lower or upper half of
them in turn. The new words are written whole once both halves are out, 22
cycles (11 beats) after their read, so a read and a write-back never share a
macro. The drift sums the written words as at 8 lanes.

Cells
~~~~~

The plan put a 4-lane build at about 45,000 cells. Synthesis gives 64,855
(run lanes4-1). The blend lanes, filter, gate and statistics shrink by about
27,300 cells, but the line buffer keeps its full width, since a taken beat
needs the columns of its neighbours on both sides, and ``fpn_window_split``
adds 4,175.
