clip-count-proof: the saturating clipped-sample count, proved on the module
===========================================================================

Release 1.1 adds ``fpn_clip_count``, which adds the clipped samples of every
beat (``beat_clipped``) to a 32-bit count and publishes the frame's total to
``clipped`` on the closing beat. Both the count and the total stop at
0xFFFF_FFFF (Dasyure-FPN specification, "Clipped samples"). With at most 8
clipped samples a beat, the limit takes more than 5 x 10^8 beats in one
frame, which no simulation at the block's pins can reach. So we prove the
saturation on the module by itself with SymbiYosys. The RTL is the ECO copy
that ``make eco-src`` writes from commit 4c880df and ``eco/rtl.patch``
(SHA-256 of ``fpn_clip_count.sv`` e15d00f25b42...).

Properties
----------

``scripts/formal/clip_count_check.sv`` is bound into the module, so it sees
the running ``count`` as well as the pins. It keeps the inputs and registers
of the previous edge and a reference ``min(count + beat_clipped, 2^32 - 1)``,
computed on 64 bits with a compare rather than the RTL's carry bit. The
registers start from any value, not from reset, so the proof holds in every
state the count can hold, saturated ones included.

=========================  ======================================  ==================================
assertion                  previous edge                           now
=========================  ======================================  ==================================
``reset_count``            ``rst``                                 ``count`` is 0
``reset_clipped``          ``rst``                                 ``clipped`` is 0
``count_step``             no ``rst``, no ``frame_close``          ``count`` is the reference
``count_never_drops``      no ``rst``, no ``frame_close``          ``count`` not below the old count
``clipped_held``           no ``rst``, no ``frame_close``          ``clipped`` unchanged
``saturated_stays``        as above, with ``count`` at all ones    ``count`` still all ones
``close_total``            ``frame_close`` without ``rst``         ``clipped`` is the reference
``close_total_not_below``  ``frame_close`` without ``rst``         ``clipped`` not below the old count
``close_restart``          ``frame_close`` without ``rst``         ``count`` is 0
=========================  ======================================  ==================================

The nine assertions fix both registers after every edge, so together they
are the module's whole behaviour. Three covers show that the saturating
branches are reached (an overflowing beat, an overflowing close, and a beat
on a saturated count). The Yosys script of the job checks that 9 assertions
and 3 covers are in the design, because a bind that does not take would
leave nothing to prove and the job would pass.

Results
-------

``make clip-count-proof`` runs three tasks of ``scripts/formal/clip_count.sby``
one after the other, on one thread each, with a limit of 900 s per task. Only
PASS from every task passes. Yices is not used, because the installed
version can pass a false property on wide sums. The times are those of the
last run (a run before it took 99 s for ``pdr``).

=========  ==========================================  ==================================  ======
task       engine                                      result                              wall
=========  ==========================================  ==================================  ======
``pdr``    abc pdr, traces replayed on z3 (aigsmt)     PASS, 9 of 9 proved in frame 1      89 s
``kind``   smtbmc z3, k-induction, depth 4             PASS, induction at the first step   1 s
``cover``  smtbmc z3                                   PASS, 3 of 3 covers at step 1       1 s
=========  ==========================================  ==================================  ======

From ``build/formal/clip_count/proof/pdr.log`` and ``kind.log``::

   engine_0: Proved output 2 in frame 1.
   engine_0: Property proved.  Time =    88.70 sec
   summary: successful proof by k-induction.

Every assertion relates one edge to the next, so the set is inductive at
depth 1 and the unbounded proof is quick for k-induction. abc pdr spends its
time on the bit-level adders and compares.

Bad inputs
----------

``make clip-count-proof-case`` patches a copy of the module with each of
four files and runs ``pdr`` and ``kind`` on it. A case passes only if both
end in a counterexample and every failed assertion is one that the change
should break. The first three cases' six runs did so in 5.7 s together. The
fourth, bit 29 of the published total held at 0, is mutant 15 of the ECO's
testbench run, which no simulation at the pins can reach (it needs 2^29
clipped samples in a frame). Both engines end in a counterexample at step 1
on ``close_total`` and ``close_total_not_below``, so the mutant stays listed
with this proof.

=========================================  ============================================  ====================================
patch in tests/cases                       change                                        failed (both engines)
=========================================  ============================================  ====================================
``clip_count_wrap.patch``                  saturating select removed, sum wraps          ``close_total``,
                                                                                         ``close_total_not_below``
``clip_count_count_wrap.patch``            running count wraps, total still saturates    ``count_step``,
                                                                                         ``count_never_drops``
                                                                                         (``saturated_stays`` on kind)
``clip_count_total_wrap.patch``            published total wraps, count still saturates  ``close_total``,
                                                                                         ``close_total_not_below``
``clip_count_bit29.patch``                 bit 29 of the published total held at 0       ``close_total``,
                                                                                         ``close_total_not_below``
=========================================  ============================================  ====================================

Every counterexample has two steps, an arbitrary start near all ones and the
edge after one beat. In the ``wrap`` case abc pdr starts from
``count = 0xFFFF_FFF6`` with a closing beat of 13 clipped samples, and the
total becomes 3::

   engine_0: ##   0:00:00  Assert failed in fpn_clip_count: properties.close_total
   summary:   failed assertion fpn_clip_count.\properties.close_total at clip_count_check.sv:62.7-62.49 step 1

Which of the expected assertions a trace breaks is the solver's choice, and
it changed between runs for ``count_wrap``.

Not checked
-----------

- The proof covers the module only. The E3 count of clipped samples, the
  closing beat, the reset at ``rst_status`` and the read of ``CLIPPED`` are
  left to the simulator at the block's pins, where saturation cannot be reached.
- The reference is written in SystemVerilog and read by the same frontend
  (``read_slang``) as the RTL, so a frontend error that changes both alike
  would not show. The different form of the sum lowers that risk but does
  not remove it.
- ``beat_clipped`` is left free over 0 to 15, more than the 0 to 8 the
  correction presents. The proof holds for all of them, but a counterexample
  may use a beat that never occurs (13 in the ``wrap`` case above).
- The targets read the ECO copy in ``build/eco/src``. The Makefile did not yet
  include ``scripts/formal/clip_count.mk``, so both were run through a make
  file that includes the Makefile and the new include.
