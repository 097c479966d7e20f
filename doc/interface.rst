Dasyure-FPN interface
=====================

The block has a pixel input and a pixel output, both AXI4-Stream on ``clk``,
an AXI4-Lite slave on ``s_axil_aclk`` for settings and status, two resets and
the scan ports. The function behind the ports is given in the specification;
this page gives what is seen at the pins and in the registers.

Ports
-----

===================  ====  =====  ===============  ==========================
port                 dir   width  clock            notes
===================  ====  =====  ===============  ==========================
``clk``              in    1                       1.45 GHz
``rst_n``            in    1      ``clk``          synchronous, active low
``s_axis_tdata``     in    112    ``clk``          sample k in [14k+13:14k]
``s_axis_tuser``     in    1      ``clk``          first beat of a frame
``s_axis_tlast``     in    1      ``clk``          last beat of a line
``s_axis_tvalid``    in    1      ``clk``
``s_axis_tready``    out   1      ``clk``          from a register
``m_axis_tdata``     out   112    ``clk``          corrected samples
``m_axis_tuser``     out   1      ``clk``          with its beat
``m_axis_tlast``     out   1      ``clk``          with its beat
``m_axis_tvalid``    out   1      ``clk``          from a register
``m_axis_tready``    in    1      ``clk``
``s_axil_aclk``      in    1                       725 MHz, edge-aligned to
                                                   ``clk``
``s_axil_aresetn``   in    1      ``s_axil_aclk``  synchronous, active low
``s_axil_awaddr``    in    12     ``s_axil_aclk``  byte address
``s_axil_awvalid``   in    1      ``s_axil_aclk``
``s_axil_awready``   out   1      ``s_axil_aclk``
``s_axil_wdata``     in    32     ``s_axil_aclk``
``s_axil_wstrb``     in    4      ``s_axil_aclk``  byte enables
``s_axil_wvalid``    in    1      ``s_axil_aclk``
``s_axil_wready``    out   1      ``s_axil_aclk``
``s_axil_bresp``     out   2      ``s_axil_aclk``
``s_axil_bvalid``    out   1      ``s_axil_aclk``
``s_axil_bready``    in    1      ``s_axil_aclk``
``s_axil_araddr``    in    12     ``s_axil_aclk``
``s_axil_arvalid``   in    1      ``s_axil_aclk``
``s_axil_arready``   out   1      ``s_axil_aclk``
``s_axil_rdata``     out   32     ``s_axil_aclk``
``s_axil_rresp``     out   2      ``s_axil_aclk``
``s_axil_rvalid``    out   1      ``s_axil_aclk``
``s_axil_rready``    in    1      ``s_axil_aclk``
``scan_en``          in    1      both             0 in functional mode
``scan_in``          in    8      both             chain 7 on ``s_axil_aclk``
``scan_out``         out   8      both             0 until chains are stitched
===================  ====  =====  ===============  ==========================

Pixel streams
-------------

A transfer takes place on a rising ``clk`` edge with ``tvalid`` and ``tready``
both high. The input follows the AXI4-Stream rules: ``tready`` may be high
without ``tvalid``, and the block never waits for ``tvalid`` before raising
``tready``. ``s_axis_tready`` is low during ``rst_n``, during the reset clear,
while a frame-end pass runs, and when the output FIFO has no free credit. It
drops on the edge that accepts the last beat of a frame. In a 4-lane build
the frame-end pass takes about twice as many cycles, so ``s_axis_tready``
stays low about twice as long between frames (see the specification). The
ports and registers are the same at 4 and 8 lanes.

The output holds ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast``
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` low, and drops
nothing. With ``m_axis_tready`` high the beat accepted at edge E0 is
transferred at edge E5. Beats leave in the order they arrived. ``rst_n``
empties the output FIFO, so beats inside the block when it is asserted are
lost, and ``m_axis_tvalid`` is low from the second edge of the reset until
new beats arrive, so no output transfer takes place from the third edge of
the reset on.

AXI4-Lite
---------

The slave takes one write at a time: ``awready`` and ``wready`` rise together
when both ``awvalid`` and ``wvalid`` are high and no response is waiting, and
``bvalid`` rises on the edge that accepts the write. A read is accepted when
no read data is waiting, and ``rvalid`` rises on the edge that accepts the
read, with the value that the register held before that edge. Reads and
writes proceed independently. The address's two low bits are ignored. Writes
honour ``wstrb`` byte by byte.

A read of an unmapped address returns 0 with ``SLVERR`` (2). A write there
changes nothing and returns ``SLVERR``. Writes to read-only fields are
ignored, with ``OKAY``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================  ==============================
case                                            outcome
==============================================  ==============================
read and write of one register on one edge      the read returns the value
                                                before the write
write-one-to-clear of a status bit on the core  the bit stays set
edge that sets it
setting write and a start of frame              a write whose ``bvalid`` rises
                                                at least 4 ``clk`` cycles
                                                before the edge that accepts
                                                the ``tuser`` beat is taken by
                                                that frame; one whose
                                                ``bvalid`` rises after it is
                                                taken by the next frame. In
                                                between, the order is free,
                                                but the register is taken
                                                whole
``s_axil_aresetn`` and a start of frame         the frame takes either every
                                                setting as before the reset or
                                                every default
``VAR_P0`` write or ``s_axil_aresetn`` during   columns cleared after the
the clear                                       change reaches the core take
                                                the new value, the others the
                                                old one
write during ``s_axil_aresetn``                 not accepted (``awready`` low)
correction read, blend and clear on one offset  never meet: the correction
macro                                           reads only while
                                                ``s_axis_tready`` is high, the
                                                blend and the clear only while
                                                it is low
blend read and write-back on one macro          never in one cycle, by the
                                                blend's pipeline depth
==============================================  ==============================

Registers
---------

Settings are read-write, reset by ``s_axil_aresetn`` alone, and copied into
the core at every start of frame; ``VAR_P0`` is read by the clear after
``rst_n`` instead. Status is read-only but for the write-one-to-clear error
bits, and is reset by ``rst_n`` alone.

=======  ==============  ============================================================
offset   name            fields (reset value)
=======  ==============  ============================================================
0x000    ``CONTROL``     [0] ``CORRECT`` (1), [1] ``ESTIMATE`` (1)
0x004    ``GEOMETRY``    [8:0] ``WIDTH32``, width in units of 32 columns (240);
                         [29:16] ``HEIGHT``, lines (4,320)
0x008    ``GATE``        [13:0] ``THRESHOLD``, DN (48); [23:16] ``GAIN``, 4.4
                         unsigned (0x10, that is 1.0)
0x00C    ``FULL_SCALE``  [13:0] sensor full scale, DN (16,383)
0x010    ``ESTIMATOR``   [3:0] ``CLIP``, 1/4 DN (8); [11:8] ``STRIDE``, line
                         pairs (1); [25:16] ``N_MIN`` (16); [31:28] ``LEAK`` (5)
0x014    ``NOISE_R``     [15:0] ``R`` (4,096)
0x018    ``PROCESS_Q``   [15:0] ``Q`` (16)
0x01C    ``VAR_P0``      [15:0] ``P0``, variance written by the clear after
                         ``rst_n`` (65,535)
0x040    ``STATUS``      [0] ``WIDTH_ERROR`` (0), [1] ``START_ERROR`` (0),
                         [2] ``OUTSIDE_ERROR`` (0), [3] ``CLIP_SEEN`` (0; from
                         release 1.2, see the specification), write 1 to clear;
                         [8] ``CLEARING`` (1), [9] ``PASS`` (0), [10]
                         ``IN_FRAME`` (0), read-only
0x044    ``FRAMES``      blends done, 32 bits, wraps
0x048    ``STALLS``      stalled cycles (see the specification), 32 bits,
                         saturates
0x04C    ``DRIFT``       [15:0] the drift ``d``, sign-extended to 32 bits
0x050    ``ID``          0x4650_4E31
0x054    ``CLIPPED``     clipped output samples of the last complete frame (see
                         the specification), 32 bits, saturates; from release 1.1
0x058    ``REVISION``    [15:8] major and [7:0] minor release number, 0x0000_0102;
                         from release 1.2
=======  ==============  ============================================================

For the beat accepted at edge E0 that opens or closes a frame, ``IN_FRAME``
and ``PASS`` change on edge E0 + 3. ``PASS`` and ``CLEARING`` drop on the
first edge that finds ``s_axis_tready`` high, or that finds it held low by a
full output FIFO alone. ``DRIFT`` changes while ``s_axis_tready`` is low after
a blend, and ``FRAMES`` at the latest on the first edge that finds
``s_axis_tready`` high, so a read accepted after that edge returns both new
values.

Fields read back as written. Unused bits read 0 and ignore writes. The core
takes out-of-range settings as the nearest legal value: ``WIDTH32`` below 2 as
2 and above 256 as 256, ``HEIGHT`` below 6 as 6, ``CLIP`` of 0 as 1 and above
8 as 8, ``STRIDE`` and ``N_MIN`` of 0 as 1.

Firmware tells the releases apart by ``REVISION``. Release 1.2 reads 0x0000_0102
there with ``OKAY``, and a write there changes nothing and answers ``OKAY``.
Releases 1.0 and 1.1 answer ``SLVERR`` at 0x058, and 1.0 also at 0x054.
``ID`` is 0x4650_4E31 in every release.

Resets at the ports
-------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles, and
``s_axil_aresetn`` for at least 8 ``s_axil_aclk`` cycles. Either may be
asserted alone, in the middle of traffic, or both together.

- ``rst_n`` alone: ``s_axis_tready`` and ``m_axis_tvalid`` are registers
  that take the reset pin's own register rather than the pin, because a
  register at the notch or the left edge can't be reached from the pin in one
  cycle. So on the first two edges that sample ``rst_n`` low a transfer can
  still take place on either stream, and from the third such edge on none
  does. Beats accepted on those two edges and beats inside the block are
  lost, since the logic behind the ports enters reset at about the same
  time. The setting registers keep their values and the AXI4-Lite slave
  keeps working. Status read data sampled on the second ``clk`` edge of the
  reset or later returns reset values, since the status mask also takes the
  pin register. After the pin rises the clear runs and ``s_axis_tready`` rises
  within 300 cycles. The offsets are then zero, so the first frame after a
  reset is corrected with zero offsets. The clear reads ``VAR_P0`` column by
  column, so write it before releasing ``rst_n``, and keep ``VAR_P0`` writes
  and ``s_axil_aresetn`` out of the 300 cycles after the release: either
  reaches only the columns not yet cleared.
- ``s_axil_aresetn`` alone: ``awready``, ``wready``, ``arready``, ``bvalid``
  and ``rvalid`` are low from the first edge that samples the reset low
  until three ``s_axil_aclk`` cycles after the pin rises. A request pending
  across the reset is dropped. The settings return to their defaults, which
  the core takes at the next start of frame, and ``VAR_P0`` at the next
  clear. The pixel stream is not disturbed.
- A request presented in the first cycle after either reset ends waits until
  the port is ready, and is then served normally.
