Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. Each finding below came
with a failing case, was checked against the plan, and was fixed there. A
second reading of the plan later gave findings S1 to S6. The last column
names the testbench run (``test=NAME``) or the flow run that covers each fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flat field at 1,000 DN with an 8 DN stripe at one column. The raw
       residual is +8 there and -4 two columns either side in every frame,
       whatever offsets are stored, so the offsets settle at (-4, +8, -4)
       and two 4 DN stripes remain. Summing the three rows instead of
       averaging triples the error.
     - high
     - The filter subtracts the high-pass of the stored offsets and uses the
       mean of the three rows. The blend integrates the remaining error with
       a gain capped at 1/2.
     - ``test=stripes``: one isolated stripe and a random column pattern
       over several frames, against the model and a bound on what is left
   * - R2
     - Variances cleared to zero give ``K = 0`` and ``P' = 0`` for good, so
       no offset ever moves. Without process noise P falls below one LSB in
       a frame or two.
     - high
     - Variances are cleared to ``P0``, ``Q`` is added at every blend and P
       never falls below ``Q``.
     - ``test=stripes`` from reset: the first blend moves the offsets
   * - R3
     - With little vertical blanking the first beats of the next frame were
       taken before the blend started and used the old offsets. In the
       blend's first cycle the correction's read and the blend's read met on
       one offset macro.
     - high
     - A frame-end flag drops ``s_axis_tready`` and the correction's read
       enable on the edge that accepts the last beat; the blend starts a
       cycle after the read is off.
     - ``test=minimum`` with zero vertical blanking, and the macro
       wrappers' one-access assertion in every run
   * - R4
     - At 4 lanes with no horizontal blanking, an odd line pair ends and an
       even pair begins on consecutive beats, and both need the lanes for
       two cycles.
     - medium
     - A one-beat holding register at the 4-lane estimator's input.
     - Run lanes4-1 (``make bench-lanes4``): ``test=workload`` and
       ``test=lanes`` at 4 lanes with no horizontal blanking, 18 taken
       beats of an odd pair followed on the next edge by one of an even
       pair in ``test=lanes``. With the holding register removed both
       runs fail (``make bench-lanes4-cases``). The layout is built at 8
       lanes, where the case cannot arise.
   * - R5
     - With 82 of 8,192 columns at +8 DN the drift is 0.080 DN. Rounding
       ``o - d`` to whole DN leaves the other columns at 0 and the applied
       mean at +0.080 DN.
     - medium
     - Offsets carry 6 fraction bits and the correction quantizes with an
       ordered dither, so each column averages ``o - d`` exactly over 64
       lines.
     - ``test=dither``: each column's applied offset over 64 lines
   * - R6
     - From an all-ones start a register group whose clock gate opens only
       on its own write gets no edge during reset, so counters and valid
       bits keep stale values.
     - high
     - Every clock gate's enable includes its domain's reset.
     - Gate-level simulation from all ones (sign-off gatesim) and the
       four-state check after reset on the final netlist, both passed in
       route-1
   * - R7
     - At 7,680 x 4,320 a column receives up to 4,316 residuals, so each
       count needs 13 bits and only 6 remain for the sum.
     - medium
     - Counts saturate at 511 and freeze the word, the clip keeps the sum
       inside 14 bits, and a row stride on line pairs thins the rows.
     - ``test=tall``: tall narrow frame with striped columns, counts frozen at
       stride 1 and below saturation at stride 3
   * - R8
     - Switching from 3,840 x 2,160 to 7,680 x 4,320 with two writes and a
       start of frame between them gives 7,680 x 2,160, and the blend runs
       while the sensor is still sending.
     - medium
     - Width and height share one register, taken whole at each start of
       frame. A frame closes at its configured last line, extra lines are
       corrected but not estimated, and a frame with an error before its
       close gets a clearing pass only.
     - ``test=errors``: geometry change between frames, a frame taller than
       configured
   * - R9
     - With VDD and VSS in alternate bump columns, one net's last column in
       the arm is 79 um from the notch edge, and M6 alone drops about 40 mV
       against a 21 mV limit.
     - high
     - VDD and VSS alternate along each column as well, so both nets reach
       every column, and the arm's end beside the notch gets extra M6.
     - Sign-off IR with every bump site as a source: run full-2 (route-1)
       read 4.34% on VDD and 5.69% on VSS. With wide M5 pairs, extra M5
       where a net's bumps are far and the arm's M6 pairs moved under the
       notch, run full-3 (route-2) reads 2.42% and 2.49%.
   * - R10
     - One 0.544 um M7 strap per column drops 35 mV between bumps, and each
       strap blocks about 11 tracks with its spacing.
     - medium
     - Bundles of 0.544 um straps, about 4.4 um of metal per net in each
       column, with the track share counted with spacing.
     - The same IR runs (full-3 passes) and the track-share script (M6
       18.8% and M7 24.8%, route-2)
   * - R11
     - Two upright tiers need 168 of the lower body's 175 um, and ten line
       buffer macros need 215 to 239 um against the notch's 173 um.
     - high
     - Three tiers, two in the lower body and one in the arm, with the line
       buffer on the right, the statistics on the left and the logic in a
       middle column. H must stay at about 266 um or more.
     - Placement and global-route trial of the first floorplan

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A static column shading of 64 sin(2 pi c / 128) DN passes the
       high-pass with a gain of 0.0048. At ``K = 1/2`` the loop takes 0.24%
       of it at every blend and after a few thousand frames subtracts most
       of it from the picture.
     - medium
     - Updated offsets leak towards zero by ``2^-LEAK`` per blend (1/32 by
       default), which bounds the learned part of such a shading at about
       7% for a 6% stripe loss.
     - ``test=dither``: smooth shading against the model and the bound of
       about 7%
   * - S2
     - Overexposed frames clip every sample, all gradients are zero and the
       residual is the offsets' own high-pass, which washes the learned
       offsets out over ten frames.
     - medium
     - A residual whose window holds a sample at 0 or at or above
       ``FULL_SCALE`` is rejected, so such columns stay below ``N_MIN`` and
       keep their offsets; the leak skips them too.
     - ``test=tall``: overexposed and black frames hold the offsets
   * - S3
     - Column 0 is never updated, so its stripe stays and its error leaks
       into columns 2, 4 and so on through their high-pass.
     - medium
     - The end columns are updated, with the one existing same-colour
       neighbour standing in for the missing one.
     - ``test=tall``: stripes in both end columns
   * - S4
     - At 4 lanes the outline is about 414 x 259 um, the lower body is 168
       um high and cannot hold two tiers with margins, and the fallback of
       moving the statistics into the arm cannot fit them.
     - medium
     - The block is built at 8 lanes, whose outline holds the three tiers.
       The 4-lane build keeps that outline instead of one sized from its
       own area, and its eight statistics macros take the two 8-lane bank
       positions.
     - Run place-lanes4 (record lanes4-1): the 4-lane netlist placed on the
       8-lane outline with every macro in its tier, 54% utilization, -48 ps
       at placement. Not routed.
   * - S5
     - At 4 lanes a row stride of 4 selects only even line pairs, whose
       estimator beats are the even ones, so half the columns never get a
       sample. An even stride at any lane count samples one colour only.
     - medium
     - The stride counts line pairs and uses both rows of a selected pair.
       The alternation of beats at 4 lanes counts selected pairs.
     - ``test=tall`` at stride 3 (8 lanes). Run lanes4-1: ``test=lanes`` at
       4 lanes, strides 1, 3, 2 and 4, every column with residuals from
       both row parities in every frame. A model that alternates by line
       pair fails it at stride 2.
   * - S6
     - A dither indexed by the line alone gives every column of a line the
       same threshold, so a zero-mean set of +0.5 and -0.5 DN offsets moves
       whole lines by 1 DN in a fixed pattern.
     - medium
     - The dither index is ``(y + c) mod 64``, so thresholds step along the
       line and each column still averages exactly over 64 lines.
     - ``test=dither``: line means of a +-0.5 DN set

Release 1.1 review
------------------

The plan of release 1.1 (``CLIPPED`` as an ECO on the 1.0 layout, with spare
cells) was read the same way, side by side with the requirements and the 1.0
design. The findings are E1 to E7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The 1.0 testbench lists 0x054 among the unmapped addresses and expects
       SLVERR there, and its mapped-register list and random picks stop at
       word 20, while ``CLIPPED`` at word 21 answers OKAY. Its register run
       fails on the patched RTL.
     - high
     - The 1.0 testbench stays as it is and passes on the 1.0 RTL. The ECO's
       testbench patch changes only what the new register makes wrong, each
       change with its reason.
     - ``test=registers`` on both RTLs: ``make bench-1.0`` and ``make bench``
   * - E2
     - The routed 1.0 layout has a filler in every free site (162,696), so a
       search for free sites finds none, and removing fillers would show as
       removed cells in a frozen placement.
     - high
     - The ECO takes the fillers out, places the new cells, and puts back
       every filler that no new cell covers under its own name. The gaps are
       filled anew. The number removed is bounded in the ECO's goals.
     - Run eco-1: the ECO's frozen check and the before-and-after cell counts
   * - E3
     - The clk chains may differ by one flop (4,288 and 4,289), the ECO adds
       82 registers and 85 spare flops, and both scan scripts fail a scan
       flop on no chain or with SE off ``scan_en``.
     - high
     - New and spare flops are stitched into the clk chains behind a flop of
       their own clock leaf, with SE on ``scan_en`` and the spares' D tied,
       and the cut points between chains move until the seven chains end
       within one flop of each other. Chain 7 takes none.
     - Run eco-1: the floorplan and scan check on the ECO's layout
       (4,313 and 4,312 flops) and the scan shift simulation of its netlist
   * - E4
     - A new clock sink slows its leaf and raises its slew, which moves every
       path on that leaf. 1.0 has +1.4 ps of hold at FF and 67.3 ps of
       clock-path slew against 70.
     - medium
     - At most four new sinks go on one leaf. The ECO's repair covers every
       end that misses after the edit, and hold, slew and the clock-path
       slew check run over the whole design at every corner afterwards.
     - Run eco-1: the ECO configuration's timing checks and the clock-path
       slew check at SS, TT and FF in both modes
   * - E5
     - CI took 30 minutes with both lanes at 25, and the plan adds a
       synthesis, the ECO stage, routed checks and a second equivalence
       proof.
     - medium
     - The routed checks and the equivalence proof run on the ECO's layout
       only, and the patched synthesis runs in the testbench lane.
     - Run ci-8 on a clean clone: 10 passed in 38 minutes with the release
       run beside it, so above the aim; the layout lane took 29 minutes
       (README)
   * - E6
     - The bench already has the twelve runs that the sign-off allows and may
       not reach inside the design, and saturating the 32-bit count takes
       over 5 x 10^8 clipped beats in one frame.
     - medium
     - The checks of ``CLIPPED`` join the register, error, reset and dither
       runs. The saturation is proved on ``fpn_clip_count`` alone, and a
       mutant of its guard that the bench misses stays listed with that
       proof.
     - ``make clip-count-proof`` and ``make clip-count-proof-case`` (run
       clip-count-proof); the mutants of the ECO's bench run
   * - E7
     - An ``[[allow]]`` for the spares would name nothing, since the
       structure check raises no finding for tied inputs and open outputs,
       and an allowance that matches nothing fails.
     - medium
     - No ``[[allow]]`` is written for the spares. The spare flops are
       stitched, so both scan scripts hold them to the same rules as every
       other flop.
     - Run eco-1: the structure check of the ECO configuration passes with
       the spares and no new allowance

Release 1.2 review
------------------

The plan of release 1.2 (``REVISION`` and a sticky clip flag as a metal-only
ECO on the 1.1 layout, built from the spare cells) was read with the
requirements and the 1.1 design. The findings are M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Every spare flop is on a ``clk`` leaf, and the register clock holds a
       write for one of its cycles, which two ``clk`` edges see. A clear
       formed from the handshake acts on both: a clipped beat on the first
       edge is cleared on the second, and a read on the write's edge returns
       bit 3 after the write and bits 2:0 before it. Taken from
       ``s_axil_awvalid`` or ``s_axil_wvalid`` (760 ps input delay), the path
       to the next ``clk`` edge (689.6 ps) fails by about 90 ps.
     - high
     - The clear is formed from registers of the register clock alone. A
       second spare flop (``clip_write_seen``) holds a write of 1 to bit 3
       from its ready cycle, and the clear acts when the write's response
       is up, once, on the edge after the write, as the error bits' clear
       does. A write accepted on the edge that first samples
       ``s_axil_aresetn`` low gets no response and leaves bit 3 set (the
       specification says so).
     - ``test=registers``, ``errors``, ``reset_core``, ``reset_axil`` and the
       19 bad inputs of ``make eco12-bench-cases``; the ECO's sign-off
       timing (run eco-2)
   * - M2
     - Routing a few nets in place moves neighbours and clock trunks, hold at
       FF has 1.8 ps on ``est_offset[39]`` to ``in_offset[39]``, and no hold
       buffer can be added. A tapped net is routed again whole, so one with
       wires on M6 or M7 changes a held mask.
     - high
     - The changed nets are routed in a session in which every other net is
       special and fixed, clock nets included, and only nets without a shape
       on M6 or M7, found by query, are tapped. The rerouted-net bound comes
       from that list.
     - Run eco-2: the frozen check (layers M6, V5, M7, V6) and the four hold
       ends before and after
   * - M3
     - Every spare input sits on the group's TIELO, so a NAND2 used as an
       inverter gives a constant 1, an AOI21 used as a NOR2 ignores A1, and
       an XOR2 used as an inverter buffers.
     - high
     - An input that the function doesn't use goes to the level that doesn't
       control the gate. The edit uses only substitutes whose unused input
       is held low, a NOR2 as an inverter, an OAI21 as a NAND2 (A2) and an
       XOR2 as a buffer, and the script stops on any other. A TIEHI that
       gains its first connection counts as an added cell in the frozen
       check (5 in a trial that used NAND2 and AOI21 substitutes).
     - ``make equiv-eco12``: the ECO's netlist against the patched RTL
   * - M4
     - The make rules apply every ``eco/*.patch`` in sorted order, so a 1.2
       patch there either fails on 1.0's sources or folds into 1.1's copy and
       changes 1.1's netlist and layout hash.
     - high
     - Release 1.2's patches and patch logic live in ``eco/1.2``, and 1.1's
       patches are applied by name.
     - ``make signoff`` from a clean checkout, which checks both start
       hashes
   * - M5
     - Chains 0 to 2 hold 4,313 flops and chains 3 to 6 hold 4,312, so a used
       spare flop taken out of its chain, as the integration notes said,
       leaves 4,311 and breaks the one-flop balance.
     - low
     - A used spare flop stays in its chain. Only its ``D`` is rewired, and
       ``SI``, ``SE`` and its hop are kept. The integration notes say so.
     - The floorplan and scan check and the scan shift simulation of the 1.2
       netlist (run eco-2)
