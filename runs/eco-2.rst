eco-2: REVISION and the sticky clip flag as a metal-only ECO on the 1.1 layout
==============================================================================

Release 1.2 adds the ``REVISION`` register and ``STATUS[3]`` (``CLIP_SEEN``)
to the routed release 1.1 layout as a metal-only change: no cell is added,
removed, moved or resized, fillers and taps included, and M6, M7, V5 and V6
keep every shape. ``make eco12-layout`` checks that the start is release
1.1's ``6_final.def`` (SHA-256 ``f0f13b0437e8...``), wires the patch logic
onto spare cells (``scripts/eco_metal/revision.tcl``), routes the changed
nets with every other wire held (``scripts/eco_metal/route_held.tcl``) and
writes the flow's final report and GDS of the ``eco12`` variant. The stage
takes about three minutes. The figures below come from the sign-off
command's ``--only`` runs of the 1.2 configuration on that layout (runs
try12f and try12g, build folders of this record) and the project's own
checks, on commit @COMMIT@.

ECO notes
---------

The change to the RTL is ``eco/1.2/rtl.patch``, applied on 1.1's patched
copy. Synthesis of the result is the equivalence reference (``make
eco12-synth``). The patch logic of ``eco/1.2/logic`` does the same at the
registers: the REVISION decode and the flag's set, clear and read, ORed
into the read-data registers' next state, with the error bit of both
responses cleared at 0x058. Its synthesis maps it onto NAND2, NOR2 and
inverters, the kinds that a spare group holds twice, and plain flops for
the spare flops: @PATCH_CELLS@.

Three choices keep the changed paths within the cycle without a new cell.

* The clear is taken from the write registers alone, and
  ``clip_write_seen`` holds a write of 1 to bit 3 until ready falls, so the
  clear acts once, on the edge after the write (review M1). Its clear term
  reads ``write_ready`` low rather than the whole write decode, which is
  the same on every reachable state since ready is never high two register
  cycles in a row, and takes the decode off the flag's path.
* The flag is set from a register of its own, ``e4_clip_any``, the OR of
  the eight E3 clip flags. A tap on the E4 count registers, which start
  the count's adder, cost that adder 29 to 44 ps in the first trials (from
  +27.8 ps in 1.1 to -15.7 ps), while the E3 flags have 172 ps to spare.
* The read is taken at ``u_axil_regs._0957_``, the AND gate of 1.0 that
  forms the read accepted outside reset beside the read data. The script
  finds it among the loads of the arvalid buffer chain by the sources of
  its three inputs. The buffered arvalid itself runs on M7 from the pin at
  the bottom edge, and a tap at the first inverter of that chain, the only
  free copy, missed setup by 62 ps.

@SPARE_TABLE@

Taps read a register behind a buffer among its loads where there is one,
most of them 1.1's tap buffers beside the registers, so that the register
drives no more wire. ``write_address[4]``'s own net has wires on M6 and
M7 and is read at its 1.1 tap. Spares are chosen in two steps: each patch
cell in turn takes the nearest free spare of a kind that can do its
function, and moves to free spares and swaps between cells then lower the
sum of the patch nets' half perimeters, weighted by where the time is
short (the read data's old next state forty times, the responses' twelve
times, the flops' fan-in and the late handshake four times). A substitute
costs 10 um. A gate whose function leaves an input unused gets that input
at the level that doesn't control it (review M3).

Two limits of 1.1's spare groups showed. In 36 of the 85 groups the tie net
runs on M6 or M7, from the group to its flop beside a far leaf buffer, so
cutting an input off the tie would route the tie again on a held layer.
Those groups are left out, which leaves none of the dense groups over the
register file but groups 53 and 58 usable. And the route found the output of
``spare_065_nor2_1`` shut in by held metal (``DRT-0073``), since an open
output was never given access in 1.1. The make rule leaves such a spare out
and runs the edit and the route again, here once.

The rerouted-net bound comes from the patch: the 44 tapped nets, the 69 new
nets (64 inside the patch and 5 into the patched D pins), the 3 spare
flops' outputs, which gain loads, and at most a TIELO and a TIEHI net for
each of the 15 groups used, 146 in all. The route uses M2 to M5 only, and
every other net is a special net with its shapes in the route's session,
clock nets included (review M2).

Equivalence pairs the spare flops with the patched RTL's registers by name:
``make equiv-eco12`` renames ``spare_025_flop``, ``spare_012_flop`` and
``spare_053_flop`` in the proof's copy of the netlist to the synthesized
``clip_seen``, ``clip_write_seen`` and ``e4_clip_any`` (the pairs in
``eco_registers.txt``, written by the edit), and the checker proves the
copy equal to the patched RTL. Without the names it ends with no answer.

@RESULTS@
