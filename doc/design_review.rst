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
