Equivalence of the synthesized netlist
======================================

``make equiv`` writes the RTL as a word-level reference, copies the
netlist, the synthesis stages and the macros' views one folder below the
checker's real working folder, and proves the netlist against the reference
with both clocks listed and the control rule off. The macros are compared at
their pins. Only exit 0 passes.

On the netlist of ``synth-2`` (97,330 cells) the check passed in 59 s on four
threads::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
  mode replace, with registers free (not paired one to one), assuming the golden
  powers up in whatever state serves; control_rule: off (glitches on clocks and
  resets are not looked for); boxes, compared at their pins alone: 24

To see the target fail, one AND2 of a small trial netlist was changed to an
OR2 by hand and given as ``EQUIV_NETLIST``. The checker answered with exit 1
and the target failed.

The layout's netlist
--------------------

``make equiv-layout`` proves the final netlist of the layout against the
RTL. The job holds ``scan_en`` at 0, and the scan outputs, which the RTL ties
low, are taken off the reference and off a copy of the netlist. On the layout
of ``flow-3`` the check passed in 19 s::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants:
  scan_en=0; the golden powers up in whatever state serves; control_rule: off
  (glitches on clocks and resets are not looked for); boxes, compared at their
  pins alone: 24

Values that the RTL leaves open (release 1.1)
---------------------------------------------

The delay buffers of release 1.1 read their entries under a pointer that
counts from 0 to N - 2 and wraps to 0, and that reset clears. The pointer
is wider than that range (five bits for the 26 entries of the fd buffer), so
the reference reads past the last entry for the pointer values that the
counter never reaches after reset. The language gives x there, and the
reference's findings list it (an x from an index, beside an x constant that
the findings of 1.0 already held). Synthesis may put any value there.

The job used to ask the netlist to agree with the reference whatever such
an x holds. On layout ``flow-26b`` (run ``checks-8``) the check of the final
netlist then ended with no answer (exit 2) after 17 minutes, with no
registers paired, and a check of the synthesized netlist had not ended after
5 minutes when it was stopped. The recipe now reads the reference's findings,
and where they name a value that the RTL leaves open (an x, an undriven net,
a full or parallel case), the job takes the reference's x as any value, as
the language does. The checker's pass line then names that assumption. On
``flow-26b`` (run ``equiv-1``):

====================== ================ ========
Netlist                Result           Time
====================== ================ ========
synthesized            equivalent       58 s
routed (``5_route``)   equivalent       56 s
final (``6_final``)    equivalent       70 s
synthesized, one AND2  not equivalent   14 min
in ``u_pipe0`` made an
OR2
====================== ================ ========

What was not checked
--------------------

With two clocks the control rule is off, so glitches on clocks and resets are
not looked for. Scan shift itself is outside both proofs, since ``scan_en`` is
held low.

Under the new setting every x of the reference counts as any value, not
only the read past the buffers' last entry. The findings give the x
constant no source line, and it was not traced.
