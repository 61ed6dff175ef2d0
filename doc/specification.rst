Ripple-FPE specification
========================

Ripple-FPE computes the gravitational force and potential on a set of
i-particles from a set of 256 j-particles, and records the neighbors of each
i-particle. Sixteen engines share the accelerator die. The host loads
particles through a 128-bit load port, starts sweeps over APB, and collects
results on a 64-bit result port that feeds the die's reduction tree. The
block is one flat level, ``ripple_fpe``, with a 1.35 GHz core clock ``clk``
and a 100 MHz APB clock ``pclk``. Release 1.3 is a 1.45 GHz grade of the same
block (689.7 ps), cycle for cycle the same.

This document fixes every number format, record field and rule that the
reference model and the testbench follow. Ports, registers and packet layouts
are in the interface description (Ripple-FPE interface).

Operation
---------

The engine holds two j-sets of 256 j-particles and four i-sets of
``16 * PIPES`` i-particles, where ``PIPES`` (1 or 2, default 2) is the number
of force pipelines. A sweep runs one j-set against one i-set. For each
j-particle in order 0 to 255, the predictor extrapolates the particle to the
block time, and each pipeline then evaluates it against its 16 i-particles,
one pair a cycle, in slot order 0 to 15. i-particle ``p`` of a set lives in
pipeline ``p / 16``, slot ``p % 16``.

Force and potential are added into 64-bit accumulators held per i-set and
slot. Neighbor hits are appended to a list per i-particle. A sweep with the
clear flag starts its accumulators, counts and lists from zero. A sweep
without it adds to them, so two passes over both j-sets accumulate onto one
i-set while the host loads the idle j-set.

Commands queue one deep. A start written while a command is already queued
is answered with ``apb_slverr``, changes nothing and is counted as refused. The queued command is taken by the core when the running sweep and
its readback have ended and its own conditions hold (see Sweep start). A
sweep with the readback flag streams the results of its i-set on the result
port when it ends, and the next sweep starts after the readback.

A sweep of a full i-set takes 4,096 cycles plus fill. The fill is budgeted at
104 cycles, so ``sweep_cycles`` must stay at or below 4,200 (see Throughput).

Number formats
--------------

Float
~~~~~

The float format (f32) has a sign bit (31), an 8-bit biased exponent
(30:23, bias 127) and a 23-bit fraction (22:0) under a hidden one. A word with
exponent field 0 is zero, whatever its sign and fraction. Every other word
has the value ``(-1)^s * (1 + f / 2^23) * 2^(e - 127)``, and exponent 255 is
an ordinary exponent. There are no subnormals, infinities or NaNs.

The short float (f24) used for the jerk term has a sign, an 8-bit exponent
and a 15-bit fraction. It is widened to f32 by appending eight zero fraction
bits.

Every float operation below is defined as its exact result, rounded once to
a 24-bit significand with ties to even, then limited:

* a rounded magnitude below ``2^-126`` gives +0 (all bits zero);
* a rounded magnitude of ``2^129`` or more, which exponent 255 cannot hold,
  gives the largest magnitude with
  the exact result's sign (exponent 255, fraction all ones);
* an exact zero gives +0.

The operations are ``fmul(a, b)``, ``fadd(a, b)`` and ``fsub(a, b)``
(``fadd`` with the sign of ``b`` inverted, unless ``b`` is zero).
``neg(a)`` inverts the sign bit of a nonzero word and leaves zero as +0.
``half(a)`` is ``a * 0.5``, limited the same way.

Conversions
~~~~~~~~~~~

``itof(n, k)`` converts a signed integer ``n`` to the float nearest
``n * 2^-k``, rounded and limited as above.

``ftoi(a, k)`` converts a float to the signed 64-bit integer nearest
``a * 2^k`` (ties to even). A result below ``-2^63`` or above ``2^63 - 1``
saturates to that bound and reports saturation. Zero gives 0.

Fixed point
~~~~~~~~~~~

Positions are signed 64-bit integers in units of ``2^-32`` length units.
Forces and potentials are accumulated as signed 64-bit integers in units of
``2^-32``. Velocities, accelerations and jerks are floats in length and time
units. Times are 24-bit integers in units of ``2^-20`` time units. The host
chooses the length, time and mass units so that its values fit these ranges.

Records
-------

j-record
~~~~~~~~

A j-record is 512 bits, sent as four 128-bit beats (bits 127:0 first) and
stored one beat per bank.

======== ============= ======== =====================================
Bits     Field         Format   Meaning
======== ============= ======== =====================================
63:0     ``x``         int64    position x, ``2^-32``
127:64   ``y``         int64    position y
191:128  ``z``         int64    position z
223:192  ``vx``        f32      velocity x
255:224  ``vy``        f32      velocity y
287:256  ``vz``        f32      velocity z
319:288  ``ax2``       f32      half the acceleration, x
351:320  ``ay2``       f32      half the acceleration, y
383:352  ``az2``       f32      half the acceleration, z
407:384  ``jx6``       f24      a sixth of the jerk, x
431:408  ``jy6``       f24      a sixth of the jerk, y
455:432  ``jz6``       f24      a sixth of the jerk, z
487:456  ``mass``      f32      mass
511:488  ``tj``        uint24   the particle's own time, ``2^-20``
======== ============= ======== =====================================

i-record
~~~~~~~~

An i-record is 256 bits, sent as two beats (bits 127:0 first).

======== ============== ======== =========================================
Bits     Field          Format   Meaning
======== ============== ======== =========================================
63:0     ``x``          int64    position x, ``2^-32``
127:64   ``y``          int64    position y
191:128  ``z``          int64    position z
223:192  ``h2``         f32      neighbor radius squared (sign ignored)
239:224  ``self_index`` uint16   the particle's own list index
240      ``self_valid`` bit      pairs with ``self_index`` are skipped
255:241  reserved       0        ignored
======== ============== ======== =========================================

A j-particle's list index is ``(JBASE[jset] + j) mod 2^16``, where ``j`` is
its record number in the set and ``JBASE0`` and ``JBASE1`` are APB registers.
The host gives each particle of the whole system one index, so that an
i-particle that also appears among the j-particles of any engine can name
itself in ``self_index``.

Predictor
---------

The predictor evaluates, for each axis of j-particle ``j``::

    dt  = itof(sdt, 20)     where sdt = (TBLK - tj) mod 2^24, read as signed 24-bit
    p1  = fmul(dt, j6)      j6 widened from f24
    p2  = fadd(a2, p1)
    p3  = fmul(dt, p2)
    p4  = fadd(v, p3)
    p5  = fmul(dt, p4)
    d   = ftoi(p5, 32)
    xp  = (x + d) mod 2^64, read as signed

A saturating ``ftoi`` here sets the predictor saturation event (the ERROR
register). The predicted particle is ``(xp, yp, zp, mass, index)``.

The predictor handles one coordinate a cycle, so a particle is ready every
three cycles. It works ahead into a next-particle register, which moves to the
broadcast register at each 16-cycle boundary and is held for 16 cycles.

Force pipeline
--------------

For i-particle ``i`` and predicted j-particle ``j``, each pipeline computes::

    dx  = xp_j - x_i        exact, 65-bit signed (likewise dy, dz)
    fdx = itof(dx, 32)      (likewise fdy, fdz)
    s2  = fadd(fadd(fmul(fdx, fdx), fmul(fdy, fdy)), fmul(fdz, fdz))
    r2  = fadd(s2, EPS2)    EPS2 with its sign bit cleared
    y0  = seed(r2)
    y1  = fmul(y0, fsub(1.5, half(fmul(r2, fmul(y0, y0)))))
    y3  = fmul(fmul(y1, y1), y1)
    mr3 = fmul(mass_j, y3)
    mr1 = fmul(mass_j, y1)
    fx  = ftoi(fmul(mr3, fdx), 32)      (likewise fy, fz)
    pot = ftoi(neg(mr1), 32)

The force on ``i`` is therefore ``m_j (x_j - x_i) / r^3`` and the potential
``-m_j / r``, softened by ``EPS2``.

Seed table
~~~~~~~~~~

``seed(r2)`` is a 512-entry table. Let ``r2`` have exponent field ``e`` and
fraction ``f``, ``E = e - 127``, ``q = floor(E / 2)`` and ``p = E - 2q``
(0 or 1). The index is ``{p, f[22:15]}``. Entry ``u(p, t)`` is::

    M = (1 + (t + 0.5) / 256) * 2^p
    u = round(4096 * (2 / sqrt(M) - 1)), limited to 0..4095

computed in double precision, where ``round`` takes halves away from zero.
The seed is the float with exponent field ``126 - q`` and fraction ``u << 11``,
that is ``(1 + u / 4096) * 2^(-q - 1)``. A script writes the RTL's table
module from this rule, and the reference model computes the rule on its own,
so the two are checked against each other.

Since ``|dx| < 2^65``, ``s2`` lies below ``2^66`` and every intermediate stays
in range, though small terms may flush to zero.

Skipped pairs
~~~~~~~~~~~~~

A pair is skipped, adding nothing to any accumulator, count or flag, when

* ``self_valid`` is set and ``self_index`` equals the j-particle's list index;
  or
* ``dx``, ``dy`` and ``dz`` are all zero and ``EPS2`` is zero (exponent field
  0).

Two distinct particles at one position with nonzero softening are not
skipped: they add the potential ``-m_j / eps`` and no force.

Neighbor test
-------------

A pair that is not skipped is a neighbor hit when ``s2 < h2``, compared as
nonnegative floats (sign of ``h2`` ignored). An ``h2`` word with exponent
field 0 is zero, so it never hits, even where ``s2`` is zero. Note that the
unsoftened ``s2`` is compared, not ``r2``.

Each i-particle has a list of up to 128 16-bit entries, packed four to a
64-bit word, first entry in bits 15:0. A hit appends the j-particle's list
index while the particle has fewer than 128 entries. Later hits are counted
but not stored, and the count word's list-overflow flag is set once the hit
count passes 128. The entries of a slot appear in j order. Unused entries of
the slot's last word read as ``0xFFFF``.

The lists hold one i-set at a time: the i-set of the last sweep that cleared.
A sweep without the clear flag on any other i-set, or before any clearing
sweep since the core reset, is refused when it would start. It then does
nothing, and the list error event is raised (the ERROR register).

Accumulators and count words
----------------------------

Each i-particle has four accumulators, ``fx``, ``fy``, ``fz`` and ``pot``,
and one count word. A pair adds its four values into the accumulators in
64-bit two's complement. An add whose operands have one sign and whose sum has
the other is a signed overflow: the sum wraps and the particle's accumulator
overflow flag is set.

The count word is laid out so that the reduction tree can add 16 engines'
words without a carry crossing between fields. Each flag field holds 0 or 1
for one engine.

======== ===================== ============================================
Bits     Field                 Meaning
======== ===================== ============================================
23:0     ``hits``              neighbor hits since the clearing sweep,
                               saturating at ``2^20 - 1``
28:24    ``list_overflow``     1 when ``hits`` passed 128
33:29    ``sat_fx``            1 when a pair's ``fx`` conversion saturated
38:34    ``sat_fy``            likewise ``fy``
43:39    ``sat_fz``            likewise ``fz``
48:44    ``sat_pot``           likewise ``pot``
53:49    ``acc_overflow``      1 when any of the four adds overflowed
58:54    ``headroom``          set at readback only: 1 when any of the four
                               sums sent has bits 63:59 not all equal
63:59    zero
======== ===================== ============================================

The ``headroom`` flag means that an unflagged sum lies in ``[-2^59, 2^59)``,
so 16 unflagged sums cannot wrap in the tree. It is not stored.

Readback
--------

A sweep with the readback flag sends two packets when its last pair has
been added. Each packet is led by a header word and closed by ``res_last``
on its last word.

The sum packet holds, for each i-particle ``p`` from 0 to ``16 * PIPES - 1``,
the words ``fx``, ``fy``, ``fz``, ``pot`` and the count word, so 160 words
at two pipelines. The list packet holds ``PIPES * 2`` words of stored entry
counts (eight 8-bit counts a word, particle ``p`` in word ``p / 8``, bits
``8 * (p % 8) + 7 : 8 * (p % 8)``), then each particle's list words in
particle order, ``ceil(stored / 4)`` words each, where
``stored = min(hits, 128)``. The header layouts are in the interface
description.

Readback reads but does not change the accumulators, counts or lists.

Sweep start
-----------

A queued command is taken when all of the following hold:

* no sweep and no readback is running;
* no load burst is open into the command's j-set, and none into any i-set;
* no load header is waiting at the port (a waiting load goes first);
* with ``wait_j`` set, the burst count of the command's j-set equals the
  command's ``WAIT.jcount``, and with ``wait_i`` set, the burst count of its
  i-set equals ``WAIT.icount``.

A load header opens its set when it is accepted, and the beat carrying
``ld_last`` closes it. Each set has an 8-bit count of closed bursts since the
core reset, wrapping at 256, readable over APB. Counts let the host start a
sweep that waits for a load still queued outside the port.

Loads into the j-set under sweep wait until the sweep ends, as do loads into
any i-set, because the single-port i-data memories are read every cycle of a
sweep. A load waits only for a running sweep, never for a queued one, so the
two waits cannot lock each other.

Throughput
----------

A full sweep presents 16 pairs a cycle for each j-particle, 256 times, so
4,096 cycles plus the fill of the predictor, the pipeline and the accumulate
loop. ``sweep_cycles`` is measured on the ports in the workload run as the
number of core cycles from the last result word of one readback to the first
header word of the next, for two back-to-back sweeps of full i-sets with
readback and with ``res_ready`` held high. It must not exceed 4,200.

Readback of the sum packet takes 161 cycles and of the list packet
``1 + 2 * PIPES + W`` cycles for ``W`` list words. With every test hitting,
``W`` is 1,024, so two passes and a readback take about
``2 * 4,200 + 1,190``, or 9,600 cycles for 16,384 interactions (1.71 a cycle).
The bench reports this as ``iset_cycles``.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Each reset pin (``rst_n`` for the core,
``presetn`` for APB) is an active-low asynchronous input. Each reset takes
effect at the first edge of its own clock after its pin falls, and is
released through a two-stage synchronizer of its domain. The fall must reach
the pin at least 550 ps before that edge, because the layout bounds the paths
from the pin to the registers to 550 ps. The APB side sees the core reset
through a two-stage synchronizer of ``rst_n`` on ``pclk``, for the assertion
as well as the release, since ``rst_n`` is asynchronous to ``pclk``. A start whose transfer the APB reset
cuts takes effect only if ``apb_ready`` rose before ``presetn`` fell. All
other registers are reset synchronously, and each clock must run during its
reset.

Minimum lengths are 64 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``presetn``. At power-up both resets must be asserted together, each for at
least its minimum length.

A core reset alone

* aborts any sweep and readback and drops the queued command,
* holds ``ld_ready`` and ``res_valid`` low (the load source and the reduction
  tree's input are reset with ``rst_n``),
* clears the open flags, burst counts, the lists' i-set and the core's
  counters,
* keeps the APB registers,
* keeps the j- and i-records of every burst that the burst counts show as
  closed, drops a burst still open or waiting at the port with the beats
  already written left in place, and keeps the sums, count words and lists,
  which are no sweep results.

While the APB side sees the core in reset (``STATUS.core_reset``) a start
is answered with ``apb_slverr`` and is counted as refused. A command
that was queued, or had just been taken, when the core reset was seen is
reported by ``ERROR.dropped``. A sweep that had been running for longer is
aborted without an error bit. The host sees it from SWEEPS, which the reset
returns to zero, and from the missing readback.

An APB reset alone clears the APB registers (configuration, interrupt
enables, error flags, the refused count) and holds ``apb_ready`` and
``apb_irq`` low. A running sweep finishes and a queued command stays queued
and starts as normal. An event that reaches the APB side during the APB reset
is not recorded.

Command crossing
~~~~~~~~~~~~~~~~

A start copies the command and the configuration registers (ENGINE, EPS2,
TBLK, JBASE0, JBASE1, WAIT) into hold registers and flips a request toggle.
The hold registers stay unchanged until the core's acknowledge toggle comes
back, which it sends when it takes the command. The toggles cross through
two-stage synchronizers. The command is queued while request and synchronized
acknowledge differ.

A reset never creates a toggle edge. While in reset, the core takes the
synchronized request as both its last-seen request and its acknowledge, so a
command outstanding at a core reset is consumed without running. The APB
side's request toggle and hold registers have no reset of their own. They are
cleared only while both resets are active, which defines them at power-up.
The APB side raises a clearing flag one ``pclk`` cycle before its first clear
and drops it one cycle after its last. The flag crosses to the core through a
two-stage synchronizer, and while the core sees it, it follows the request as
in its own reset and takes no command. This matters when ``presetn`` falls in
the last cycles of a core reset, since the clear then comes after the core's
own reset has ended. ``STATUS.core_reset`` reads 1 while the flag is up, so no
start can flip the toggle before the core has stopped following it. The
ordering needs a ``pclk`` period of more than three ``clk`` periods.

Core status returns through two-stage synchronizers. Single-bit states cross
as levels. Counters cross in Gray code. The APB side raises its error and
interrupt events from changes of the core's event counters, and ignores
changes while it sees the core in reset and for two ``pclk`` cycles after.

Modes and scan
--------------

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high,
both clocks at 10 ns). Scan uses 16 chains of SDFH flops. Chain 15 holds the
``pclk`` domain and chains 0 to 14 the core domain, balanced within 5%. No
chain mixes clocks or ends on a synchronizer's first stage. Clock gates pass
the clock while ``scan_en`` is high. The ASAP7 scan flop has only an inverted
output, so each chain inverts at some stages, and a shift test accounts for
it.

Memories
--------

========== =================== ===== ============ ======================================
Memory     Macro               Count Address      Content
========== =================== ===== ============ ======================================
j-records  fakeram_256x128     8     j            sets 0 and 1, four banks each, beat b in bank b
i-data     fakeram7_64x256     2     {i-set,slot} one per pipeline
accumulate fakeregfile_64x64   8     {i-set,slot} fx, fy, fz, pot for each pipeline
counts     fakeregfile_64x64   2     {i-set,slot} count words, one per pipeline
lists      fakeram_256x64      4     {slot,word}  two per pipeline, slots 0-7 and 8-15
========== =================== ===== ============ ======================================

SRAM read data goes straight into a register. The macros' timing views are
typical-only and are derated by 10%. Power and IR figures that depend on the
macros' models are estimates.

Units and internal interfaces
-----------------------------

The top level, ``ripple_fpe``, holds two reset synchronizers, the APB side's
synchronizer of the core reset and seven units. Synthesis maps the units as
modules of their own and writes one flat netlist, in which every cell is
named by its RTL instance path with a dot between the levels, so that the
j-record bank of set 0, bank 2 is the macro
``u_pred.g_set[0].g_bank[2].u_jmem.u_macro``. The layout, the timing
reports, the clock report and the sign-off configuration use these paths.
DEF and the layout scripts escape the brackets
(``u_pred.g_set\[0\].g_bank\[2\]...``). Registers keep their RTL names with
a suffix that gives their kind, for example
``u_core_reset_sync.stage1$_DFF_P_``.

Units
~~~~~

===================== ============== ===== ====================================================
Instance              Module         Clock Contents
===================== ============== ===== ====================================================
``u_core_reset_sync`` fpe_reset_sync clk   ``rst`` from ``rst_n``
``u_apb_reset_sync``  fpe_reset_sync pclk  ``prst`` from ``presetn``
``u_core_reset_seen`` fpe_sync       pclk  ``core_reset_seen``, ``~rst_n`` through two stages,
                                           the APB side's view of the core reset
``u_apb``             fpe_apb        pclk  APB registers, hold registers and request toggle,
                                           synchronizers of the core's status
``u_load``            fpe_load       clk   load port registers, two-entry skid buffer, burst
                                           parser
``u_ctrl``            fpe_ctrl       clk   core side of the command crossing, start rules,
                                           status and Gray-coded counters
``u_pred``            fpe_pred       clk   eight j-record banks, predictor, sweep sequencer
``u_pipe0``           fpe_pipe       clk   force pipeline 0 with its i-data memory
``g_pipe1.u_pipe1``   fpe_pipe       clk   force pipeline 1, generated only when ``PIPES`` is 2
``u_nbr``             fpe_nbr        clk   count words, 16 list gathers and two list banks for
                                           each pipeline (``g_pipe[p]``)
``u_acc``             fpe_acc        clk   accumulator lanes ``g_pipe[p].u_fx``, ``u_fy``,
                                           ``u_fz`` and ``u_pot`` (fpe_acc_lane), readback
                                           sequencer ``u_readback``, result port ``u_result``
===================== ============== ===== ====================================================

The core units take ``rst`` and ``u_apb`` takes ``prst``, both active high
and synchronous. Every unit takes ``scan_en``, which reaches only the test
enables of its clock gates. Each ``fpe_clock_gate`` is one
ICGx1_ASAP7_75t_R cell named ``.../u_icg``. Synthesis adds gates of the same
cell for register enables, named ``clockgate$_N`` within their unit.

SRAMs, clock gates and synchronizers sit behind wrappers:

================ ================= ==================================================
Module           Contains          Use
================ ================= ==================================================
fpe_ram_256x128  fakeram_256x128   j-record bank, ``u_macro``
fpe_ram_64x256   fakeram7_64x256   i-data store, ``u_macro``
fpe_ram_256x64   fakeram_256x64    neighbor list bank, ``u_macro``
fpe_rf_64x64     fakeregfile_64x64 1R1W register file, both ports on ``clk``, every
                                   write bit enabled, ``u_macro``
fpe_clock_gate   ICGx1_ASAP7_75t_R passes the clock while ``scan_en`` is high, ``u_icg``
fpe_sync         two registers     synchronizer of ``WIDTH`` bits, no reset
fpe_reset_sync   two registers     active-low pin in, active-high reset out, asserted
                                   from the pin and released by the registers
================ ================= ==================================================

Memories as placed
~~~~~~~~~~~~~~~~~~

The macro placement finds each macro by its master and its path, and prints
the slot it takes. Slots of one tail are counted from the block's north edge
for pipeline 0 and from the south edge for pipeline 1 (Ripple-FPE
floorplan, Macros).

======================================== ================= ====================== ============
Instance                                 Macro             Slot                   Region
======================================== ================= ====================== ============
``u_pred.g_set[s].g_bank[b].u_jmem``     fakeram_256x128   ``jmem_s<s>_b<b>``     j-set s
``u_pipe0.u_imem``                       fakeram7_64x256   ``imem_0``             lane 0
``g_pipe1.u_pipe1.u_imem``               fakeram7_64x256   ``imem_1``             lane 1
``u_acc.g_pipe[p].u_fx.u_rf``            fakeregfile_64x64 ``acc_<p>_0``          tail p
``u_acc.g_pipe[p].u_fy.u_rf``            fakeregfile_64x64 ``acc_<p>_1``          tail p
``u_acc.g_pipe[p].u_fz.u_rf``            fakeregfile_64x64 ``acc_<p>_2``          tail p
``u_acc.g_pipe[p].u_pot.u_rf``           fakeregfile_64x64 ``acc_<p>_3``          tail p
``u_nbr.g_pipe[p].u_count``              fakeregfile_64x64 ``count_<p>``          tail p
``u_nbr.g_pipe[p].u_list_hi``            fakeram_256x64    ``list_<p>_0``         tail p
``u_nbr.g_pipe[p].u_list_lo``            fakeram_256x64    ``list_<p>_1``         tail p
======================================== ================= ====================== ============

Each instance name continues with ``.u_macro``, the macro itself. The clock
pins are ``clk`` on the SRAMs and ``rclk`` and ``wclk`` on the register
files, 34 pins in all. ``u_list_lo`` holds the lists of slots 0 to 7 and
``u_list_hi`` those of slots 8 to 15.

Command and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ================= ==================================================
Signal                Width Direction         Meaning
===================== ===== ================= ==================================================
``cmd_request``       1     u_apb to u_ctrl   toggle, one edge for each start, synchronized by
                                              ``u_ctrl.u_request_sync``
``cmd_acknowledge``   1     u_ctrl to u_apb   toggle, one edge when the command is taken,
                                              synchronized by ``u_apb.u_acknowledge_sync``
``cmd_clearing``      1     u_apb to u_ctrl   the clearing flag, a level, synchronized by
                                              ``u_ctrl.u_clearing_sync``
``hold_command``      7     u_apb to u_ctrl   the START word
``hold_engine``       8     u_apb to u_ctrl   ENGINE
``hold_eps2``         32    u_apb to u_ctrl   EPS2
``hold_tblk``         24    u_apb to u_ctrl   TBLK
``hold_jbase0``       16    u_apb to u_ctrl   JBASE0
``hold_jbase1``       16    u_apb to u_ctrl   JBASE1
``hold_wait``         16    u_apb to u_ctrl   WAIT
``status_levels``     9     u_ctrl to u_apb   ``waiting``, ``open_i``, ``open_j``, ``reading``
                                              and ``running``, from the top bit down, as levels
``status_jbursts``    16    u_ctrl to u_apb   closed bursts of each j-set, 8 bits each, Gray
``status_ibursts``    32    u_ctrl to u_apb   closed bursts of each i-set, 8 bits each, Gray
``status_sweeps``     16    u_ctrl to u_apb   SWEEPS, Gray
``status_events``     10    u_ctrl to u_apb   two-bit Gray counts of readbacks ended, sweeps
                                              refused for the lists' i-set rule, load target,
                                              load overrun and predictor saturation events,
                                              from bit 0 up
===================== ===== ================= ==================================================

The hold words stay unchanged from the start until the acknowledge returns,
and the core copies them through a clock gate that the synchronized request
opens. Each status word passes ``u_apb``'s synchronizers (``u_level_sync``,
``u_jburst_sync``, ``u_iburst_sync``, ``u_sweep_sync``, ``u_event_sync``).

Load port to the memories
~~~~~~~~~~~~~~~~~~~~~~~~~

================== ========= ==================== ==============================================
Signal             Width     Direction            Meaning
================== ========= ==================== ==============================================
``jw_valid``       1         u_load to u_pred     one j-record beat this cycle
``jw_set``         1         u_load to u_pred     its j-set
``jw_bank``        2         u_load to u_pred     its bank, the beat's number within the record
``jw_addr``        8         u_load to u_pred     record number
``jw_data``        128       u_load to u_pred     the beat
``iw_valid``       PIPES     u_load to pipelines  one whole i-record this cycle, bit p for
                                                  pipeline p
``iw_addr``        6         u_load to pipelines  ``{i-set, slot}``
``iw_data``        256       u_load to pipelines  the i-record
``open_j``         2         u_load to u_ctrl     a burst is open into j-set 0 or 1
``open_i``         4         u_load to u_ctrl     a burst is open into i-set 0 to 3
``busy_j``         2         u_load to u_ctrl     a burst is open or its last beat is being written
``busy_i``         1         u_load to u_ctrl     the same for any i-set
``header_present`` 1         u_load to u_ctrl     the parser holds a header
``waiting``        1         u_load to u_ctrl     that header waits for a locked set
``jbursts``        16        u_load to u_ctrl     closed bursts of each j-set, 8 bits each
``ibursts``        32        u_load to u_ctrl     closed bursts of each i-set, 8 bits each
``burst_closed``   1         u_load to u_ctrl     a burst has closed
``load_target``    1         u_load to u_ctrl     event: a header with an unknown target
``load_overrun``   1         u_load to u_ctrl     event: a beat past the last record of its set
``jset_lock``      2         u_ctrl to u_load     the j-set under sweep, which no header may open
``iset_lock``      1         u_ctrl to u_load     a sweep runs, so no i-set header may open
================== ========= ==================== ==============================================

Sweep command
~~~~~~~~~~~~~

``u_ctrl`` holds the taken command in registers that stay unchanged until the
sweep and its readback have ended.

================== ===== ============================ ==========================================
Signal             Width Direction                    Meaning
================== ===== ============================ ==========================================
``sweep_start``    1     u_ctrl to u_pred             one-cycle pulse that starts the sweep
``sweep_jset``     1     u_ctrl to u_pred             j-set
``sweep_tblk``     24    u_ctrl to u_pred             block time
``sweep_jbase``    16    u_ctrl to u_pred             JBASE of the sweep's j-set
``sweep_iset``     2     u_ctrl to pipelines, u_nbr,  i-set
                         u_acc
``sweep_eps2``     32    u_ctrl to pipelines          EPS2
``sweep_clear``    1     u_ctrl to u_nbr, u_acc       the clear flag
``sweep_engine``   8     u_ctrl to u_acc              ENGINE, for the packet headers
``sweep_readback`` 1     u_ctrl to u_acc              the readback flag
``jset_busy``      1     u_pred to u_ctrl             high from the start until the sweep's last
                                                      j-record has been read
``predict_sat``    1     u_pred to u_ctrl             event: a predicted displacement saturated
``sweep_end``      1     u_acc to u_ctrl              the last pair's sums have been written
``readback_end``   1     u_acc to u_ctrl              the list packet's last word has moved
================== ===== ============================ ==========================================

Pair stream
~~~~~~~~~~~

``u_pred`` reads one j-record every 16 cycles and broadcasts the predicted
particle to both pipelines for 16 cycles, one slot a cycle. A sweep's 4,096
pairs therefore leave in consecutive cycles, the first 27 cycles after
``sweep_start``.

=============== ===== ================================================================
Signal          Width Meaning
=============== ===== ================================================================
``pair_valid``  1     a pair this cycle
``pair_slot``   4     i-particle slot, 0 to 15 in order
``pair_first``  1     the pair's j-particle is record 0
``pair_last``   1     the sweep's last pair (record 255, slot 15)
``bc_x``        64    predicted position x (likewise ``bc_y``, ``bc_z``)
``bc_mass``     32    mass
``bc_index``    16    list index, ``(sweep_jbase + j) mod 2^16``
=============== ===== ================================================================

The ``bc_`` words hold for the 16 pairs of one j-particle. They change only
at an edge that also sets ``pair_slot`` to 0, because the broadcast register's
clock gate and the pair stream take the same strobe. The pipelines copy the
position at slot 0 alone, so this rule must be kept.

Pipeline results
~~~~~~~~~~~~~~~~

Each pipeline gives one result for each pair, 37 cycles after the pair, in
pair order. Every signal below leaves a register. At the top level the
pipelines' signals are joined into buses, pipeline ``p`` in the ``p``-th
field (``out_fx[64 * p + 63 : 64 * p]``).

============== ===== ===========================================================
Signal         Width Meaning
============== ===== ===========================================================
``pre_valid``  1     the valid bit of the pair whose result follows two cycles
                     later
``pre_slot``   4     that pair's slot
``out_valid``  1     a result this cycle
``out_slot``   4     its slot
``out_first``  1     its j-particle is record 0
``out_last``   1     the sweep's last pair
``out_fx``     64    force x in fixed point (likewise ``out_fy``, ``out_fz``)
``out_pot``    64    potential in fixed point
``out_sat``    4     saturated conversions, ``{pot, fz, fy, fx}``
``out_hit``    1     neighbor hit
``out_index``  16    the j-particle's list index
============== ===== ===========================================================

A skipped pair gives zero values, no saturation and no hit. Each accumulator
lane and each count file is read at ``pre_slot``, so the read data lands in a
register beside the pair's result. The add takes one cycle and the sum is
written back in the next. In the first pass of a clearing sweep the lane
loads zero in place of the read data. One slot's accumulators recur every 16
cycles, so a write-back always lands before the slot's next read.

Delay lines of the force pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage ``k`` of a force pipeline holds the pair that entered ``k`` cycles ago,
and its registers run on ``gclk[k]``, whose gate is enabled by ``valid[k-1]``.
Words that only ride along for many stages are kept in delay buffers
(fpe_delay_buffer) instead of one register per stage. A buffer for ``N``
stages has ``N - 1`` entries and an output register. Its pointer runs on
``clk``, is cleared by ``rst`` and steps every cycle modulo ``N - 1``. Entry
``e`` is written through its own clock gate, which is enabled while the first
stage's valid bit is set and the pointer equals ``e``. The output register
runs on the last stage's clock and loads the entry under the pointer. Because
the valid bits shift every cycle, a word written at one edge is read ``N - 1``
edges later, in the cycle its entry is next written. Entries and output
register have no reset, like the stage registers they replace.

The pointer has as many bits as ``N - 2`` needs, so where ``N - 1`` is not a
power of two it has values past the last entry. It takes them only before
reset, and they read zero, so that every pointer value gives a defined word.
The four buffers below have 12, 1, 6 and 1 such values.

================ ===== ====== ======= ============= ============ ===============================
Instance         Width Stages Entries Write enable  Output clock Word
================ ===== ====== ======= ============= ============ ===============================
``u_control_23`` 8     3-23   20      ``valid[2]``  ``gclk[23]`` ``{tag, slot, first, last}``
``u_h2_delay``   31    4-11   7       ``valid[3]``  ``gclk[11]`` ``h2`` of the i-particle
``u_fd_delay``   97    6-32   26      ``valid[5]``  ``gclk[32]`` ``{skip, fdx, fdy, fdz}``
``u_mr1_delay``  32    28-35  7       ``valid[27]`` ``gclk[35]`` ``mr1``
================ ===== ====== ======= ============= ============ ===============================

Within an instance the pointer is ``pointer``, entry ``e`` is
``g_entry[e].held`` on the gate ``g_entry[e].u_gate``, and the output register
is ``q``. For example, entry 3 of the fd buffer in pipeline 1 is
``g_pipe1.u_pipe1.u_fd_delay.g_entry[3].held``. The skip bit is registered at
stage 5 as ``skip_5``, rides in the fd buffer, and is brought to stage 35 by
the three registers of ``u_skip_delay``. The other lines, ``u_hit_delay`` and
those of ``u_rsqrt`` among them, remain register chains (fpe_delay).

Two wide registers of the pipeline load only for slot 0 pairs. The position
copy ``head_x``, ``head_y`` and ``head_z`` runs on ``u_gate_head``, enabled by
``pair_valid`` with ``pair_slot`` 0, and ``u_j_delay`` (``j_x``, ``j_y``,
``j_z``) runs on ``u_gate_j``, enabled by ``valid[1]`` with ``head_slot`` 0.
For slots 1 to 15 both would reload the value they hold, by the rule of the
pair stream above.

Readback reads
~~~~~~~~~~~~~~

================= ========= ================ ===============================================
Signal            Width     Direction        Meaning
================= ========= ================ ===============================================
``acc_overflow``  PIPES     u_acc to u_nbr   an add of the pair overflowed, for the count
                                             word
``rb_mode``       1         u_acc to u_nbr   a readback runs, so reads take ``rb_slot``
``rb_slot``       4         u_acc to u_nbr   slot to read
``count_read``    PIPES     u_acc to u_nbr   read the count word of ``rb_slot``
``count_words``   64 PIPES  u_nbr to u_acc   count words as read
``list_request``  1         u_acc to u_nbr   read a list word
``list_partial``  1         u_acc to u_nbr   the slot's last word, partly filled, built from
                                             its gather
``list_particle`` 5         u_acc to u_nbr   particle, pipeline in the top bit
``list_word``     5         u_acc to u_nbr   word within the particle's list
``list_fill``     2         u_acc to u_nbr   stored entries in the partial word
``list_data``     64        u_nbr to u_acc   list word as read
================= ========= ================ ===============================================
