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

What was not checked
--------------------

With two clocks the control rule is off, so glitches on clocks and resets are
not looked for. Scan shift itself is outside both proofs, since ``scan_en`` is
held low.
