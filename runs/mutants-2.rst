mutants-2: the three mutant survivors and the undecided equivalence case
=========================================================================

The sign-off command's mutant check of run full-3 caught 29 of 30 mutants
drawn over all modules and 18 of 20 in control logic, with 99 set aside by
its own rule. Mutants 8, 92 and 103 survived, and the README explained them
by reasoning alone. In this run we looked for a difference that the
specification defines at the block's pins, tried to prove the mutants
equivalent where there is none, and made a second attempt at the gate change
of ``make equiv-case-deep``. The RTL, the testbench and ``design.json`` are
those of full-3 (same SHA-256 for every file), and the synthesized netlist
rebuilt here with ``make synth`` is byte-identical to the signed-off one.

Survivors
---------

Mutant 8 sets bit 83 of the offset word-0 copy in ``fpn_offset_store`` at
the reset clear. That copy supplies the offsets of a start-of-frame beat
only, and bit 83 is bit 3 of column 5, so the mutant adds 8/64 DN to column
5 of each frame's first beat until a blend writes beat 0 again. The
specification puts that beat at line 0, so its dither threshold is
``bitrev6(5) = 40``. The drift is 0 after ``rst_n`` and changes only at the
end of a blend, after beat 0 has been written. The applied offset is then
``(8 + 40) >>> 6 = 0`` either way, and no register reads the offsets. So the
specification defines no difference at the pins and no test can catch the
mutant. The README's old reason was wrong in one point: the bit does reach
the correction, and the dither rounds it away there.

Mutant 92 makes every offset and variance macro read on a blend read. The
extra reads go to quarters whose read data is not selected, and a selected
word is always read in the cycle before it is used. Mutant 103 holds the
gradient gate's clock enable high, so the gate's pipeline runs every cycle
and its accept mask changes while ``accept_valid`` is low. The column
statistics take the mask only together with ``accept_valid``, so the mutant
costs power and nothing else.

Proofs
------

``scripts/formal/mutant_miter.py`` builds a Yosys miter of a unit and its
changed copy with shared inputs, and yosys-abc's ``dprove`` must show that
no assertion fails from an all-zero start. The macros are cut out of both
sides and replaced by one shared model, in which a read returns a value
common to both sides and every write must match (asserted). The clock gates
keep their latch, on a global clock. Each unit case also asserts some
internal registers equal, which strengthens the induction and is proved with
the rest. The unit times are from ``make mutant-proofs``, and the block
cases (``make mutant-proofs-block``) had a limit of 1800 s each.

=====================  ====================================================  =======  =========
case                   proved at, and assumed                                wall     result
=====================  ====================================================  =======  =========
``read_hit`` (92)      ``fpn_offset_store`` pins. The correction read, the   32 s     proved
                       blend and the clear never meet on a macro
                       (Dasyure-FPN interface, "Where requests meet")
``gate_enable`` (103)  ``fpn_gradient_gate`` pins, the mask while            184 s    proved
                       ``residual_valid``. The residual comes 7 cycles
                       after its window, as the gate asserts
``stats_mask`` (103)   ``fpn_column_stats`` pins and macro pins, with any    7 s      proved
                       mask while ``accept_valid`` is low. Updates, pass
                       and clear never overlap, as the unit asserts
``block_word0``        block pins, nothing assumed                           1800 s   undecided
``block_read_hit``     block pins, nothing assumed                           1800 s   undecided
``block_gate_enable``  block pins, nothing assumed                           1800 s   undecided
=====================  ====================================================  =======  =========

The block miter has 111,487 latches and 520,220 AND nodes. Bounded checking
found no difference in 19 frames, and the register correspondence and
induction that follow had not finished when the time ran out. A second try
of ``block_read_hit`` with a limit of 7200 s ended the same way.

``make mutant-proof-cases`` runs three bad inputs from
``tests/cases/mutant_proof_cases.json``, and each ends in a counterexample:
mutant 8 at the offset store's pins, which it does change (frame 5), the
gate's mask compared without ``residual_valid`` (frame 25), and the mask
taken by the statistics without ``accept_valid`` (frame 3). So the
assumptions of the passing cases leave the proofs something to prove.

The unit proofs of 92 and 103 are not proofs at the block's pins. They rest
on assumptions that the RTL asserts and the bench checks in every run, and
103 also on the top level wiring ``accept_mask`` to the column statistics
alone. An undecided proof is no pass, so all three mutants stay survivors.

Mutant check
------------

No bench run can catch any of the three, so ``tb/`` is unchanged. The
sign-off command was run again on this branch, ``signoff run
signoff/dasyure_fpn.toml --only lock,design,bench,mutants --out
build/signoff/mutants2 -j 3`` (run mutants2, 25 min). It drew the same
mutants as full-3 and gave each the same verdict::

  PASS  bench        16 of 16 items passed, 525 s
  PASS  mutants      2 of 2 items passed, 1489 s

======================  ========================  ========================
mutant check            before (full-3)           after (mutants2)
======================  ========================  ========================
all modules             29 of 30 caught           29 of 30 caught
control logic           18 of 20, 99 set aside    18 of 20, 99 set aside
survivors               8, 92, 103                8, 92, 103
workload run            11,775 cycles             11,775 cycles
bench wall, 12 runs     1.45 s                    1.67 s
======================  ========================  ========================

The bench wall time is the sum of the simulator's own wall times over the
twelve runs. The runs are unchanged, and mutants2 shared the machine with a
block proof.

Equivalence case
----------------

``make equiv-case-deep`` turns the first AND2 under ``u_blend`` of the
synthesized netlist into an OR2. That gate, ``u_blend._0847_``, holds the
blend's write-back beat counter (``blend_write_beat``) while neither
``blend_write`` nor ``pass_start`` is high. It belongs to ``fpn_blend``
itself, not to a blend lane. With the OR2 the counter never moves, and every
blend write goes to beat 0. The equivalence checker ended with no answer
(exit 2) after 867 s on two threads, although its diagnosis named the gate.

``scripts/equiv_registers.py`` compares a netlist with the RTL as Yosys
reads it. Every flop, clock gate and macro is cut on both sides and paired
by name: the netlist flop ``u_blend.blend_write_beat[0]$_DFFE_PP_`` stands
for bit 0 of the RTL register, and the arrays that synthesis keeps with an
index of their own are mapped by the netlist's names. What is left is
combinational (next states, clock pins, clock-gate and macro pins, outputs),
and yosys-abc's ``cec`` compares the two sides. A netlist flop without an
RTL partner fails the check. The 26 RTL flops that synthesis removed, bit 0
of three residual-filter terms in each lane and two low bits of a gate
product, stay free inputs on both sides, so a pass also shows that nothing
depends on them.

=========================================  ===========  ==========================================
netlist                                    wall         result
=========================================  ===========  ==========================================
synthesized, unchanged                     5 min        pass, 30,253 flops paired
synthesized, ``u_blend._0847_`` as OR2     5 min        fail at ``u_blend.blend_write_beat[0].d``
routed, signed-off ``6_final.v``           8 min        pass, 30,253 flops paired
=========================================  ===========  ==========================================

The failing comparison names the state that shows the change::

  Output u_blend.blend_write_beat[0].d: Value in Network1 = 0. Value in Network2 = 1.
  Input pattern:  u_stream_in.pass_start.q=0 u_blend.blend_write.q=1 u_blend.blend_write_beat[0].q=1

So the case is decided, as a difference, by this comparison. ``make
equiv-paired-cases`` runs the changed and the unchanged synthesized netlist
(10 min 18 s for both), and ``make equiv-paired NETLIST=...`` any other.
The routed netlist was compared with ``make equiv-paired-final``, its
``FLOW_RESULTS`` pointed at the kept route-2 results, since this build holds
no layout. A pass holds in every state, reachable or not, but the check
relies on the flop names that synthesis keeps. A retimed or merged register
fails the pairing rather than passing wrongly. ``equiv-case-deep`` stays a listed
miss of the equivalence checker itself.

Not checked
-----------

- None of the three mutants is proved equivalent at the block's pins.
- The paired comparison holds ``scan_en`` at 0 and leaves ``scan_out`` out,
  so the scan chains are not compared.
- ``make equiv-paired-cases``, ``make mutant-proofs`` and ``make
  mutant-proof-cases`` run from make and are not in ``make ci``.
