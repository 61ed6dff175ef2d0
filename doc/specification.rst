Ripple-FPE specification
========================

Ripple-FPE computes the gravitational force and potential on a set of
i-particles from a set of 256 j-particles, and records the neighbors of each
i-particle. Sixteen engines share the accelerator die. The host loads
particles through a 128-bit load port, starts sweeps over APB, and collects
results on a 64-bit result port that feeds the die's reduction tree. The
block is one flat level, ``ripple_fpe``, with a 1.35 GHz core clock ``clk``
and a 100 MHz APB clock ``pclk``.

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
completes at once with ``apb_slverr``, changes nothing and is counted as
refused. The queued command is taken by the core when the running sweep and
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
``presetn`` for APB) is an active-low asynchronous input, taken through a
two-stage synchronizer of its own domain. All other registers are reset
synchronously, and each clock must run during its reset.

Minimum lengths are 64 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``presetn``. At power-up both resets must be asserted together, each for at
least its minimum length.

A core reset alone

* aborts any sweep and readback and drops the queued command,
* holds ``ld_ready`` and ``res_valid`` low (the load source and the reduction
  tree's input are reset with ``rst_n``),
* clears the open flags, burst counts, the lists' i-set and the core's
  counters,
* keeps the APB registers, and keeps the memories' contents, which are no
  longer reliable as sweep results.

While the APB side sees the core in reset (``STATUS.core_reset``) a start
completes at once with ``apb_slverr`` and is counted as refused. A command
that was queued, or had just been taken, when the core reset was seen is
reported by ``ERROR.dropped``. A sweep that had been running for longer is
aborted without an error bit. The host sees it from SWEEPS, which the reset
returns to zero, and from the missing readback.

An APB reset alone clears the APB registers (configuration, interrupt
enables, error flags, the refused count) and holds ``apb_ready`` and
``apb_irq`` low. A running sweep finishes and a queued command stays queued
and starts as normal.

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


Internal reset: every unit gets `rst` (active-high, synchronous, from fpe_reset_sync of its domain) and `scan_en` (for fpe_clock_gate). Core units run on `clk`.

fpe_pred (instance u_pred)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Holds the eight j-record banks (fpe_ram_256x128, instances under u_pred named u_jmem_s<set>_b<bank>, e.g. u_jmem_s0_b0), the predictor datapath and the sweep sequencer that walks j = 0..255 and slot = 0..15.
::

    module fpe_pred (
      input  logic         clk,
      input  logic         rst,
      input  logic         scan_en,
      // j-record write port, from u_load (one beat a cycle)
      input  logic         jw_valid,
      input  logic         jw_set,
      input  logic [1:0]   jw_bank,
      input  logic [7:0]   jw_addr,
      input  logic [127:0] jw_data,
      // sweep command from u_ctrl; values are static from sweep_start to the end of the sweep
      input  logic         sweep_start,     // one-cycle pulse; ignored unless idle
      input  logic         sweep_jset,
      input  logic [23:0]  sweep_tblk,
      input  logic [15:0]  sweep_jbase,     // JBASE of sweep_jset, already selected
      output logic         jset_busy,       // high from sweep_start until the last j-record of the sweep has been read
      output logic         predict_sat,     // one-cycle event per saturating displacement conversion
      // pair stream to the pipelines: one pair slot per cycle, 4,096 cycles per sweep, gaps allowed
      output logic         pair_valid,
      output logic [3:0]   pair_slot,
      output logic         pair_first,      // j == 0
      output logic         pair_last,       // j == 255 and slot == 15
      output logic [63:0]  bc_x,
      output logic [63:0]  bc_y,
      output logic [63:0]  bc_z,
      output logic [31:0]  bc_mass,
      output logic [15:0]  bc_index         // (sweep_jbase + j) mod 2^16
    );

bc_* are valid whenever pair_valid is high and hold for the 16 pairs of one j-particle. The loads never write the j-set under sweep (u_load holds such headers), so the bank address mux needs no arbitration beyond the set select.

fpe_pipe (instances u_pipe0 and u_pipe1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Holds its i-data memory (fpe_ram_64x256, instance u_imem), the head copy of the broadcast particle, and the force datapath of the specification's "Force pipeline", "Seed table", "Skipped pairs" and the neighbor compare s2 < h2.
::

    module fpe_pipe (
      input  logic         clk,
      input  logic         rst,
      input  logic         scan_en,
      // i-data write port, from u_load; never active during a sweep
      input  logic         iw_valid,
      input  logic [5:0]   iw_addr,         // {iset, slot}
      input  logic [255:0] iw_data,
      // static during a sweep
      input  logic [1:0]   sweep_iset,
      input  logic [31:0]  sweep_eps2,
      // pair stream from u_pred
      input  logic         pair_valid,
      input  logic [3:0]   pair_slot,
      input  logic         pair_first,
      input  logic         pair_last,
      input  logic [63:0]  bc_x,
      input  logic [63:0]  bc_y,
      input  logic [63:0]  bc_z,
      input  logic [31:0]  bc_mass,
      input  logic [15:0]  bc_index,
      // look-ahead: the same pair's valid and slot exactly two cycles before out_valid
      output logic         pre_valid,
      output logic [3:0]   pre_slot,
      // results, one per pair, in pair order, fixed latency; a skipped pair gives zeros, no flags, no hit
      output logic         out_valid,
      output logic [3:0]   out_slot,
      output logic         out_first,
      output logic         out_last,
      output logic [63:0]  out_fx,
      output logic [63:0]  out_fy,
      output logic [63:0]  out_fz,
      output logic [63:0]  out_pot,
      output logic [3:0]   out_sat,         // {pot, fz, fy, fx} conversion saturated
      output logic         out_hit,
      output logic [15:0]  out_index
    );

Every out_* and pre_* is driven straight from a register.

Other units
~~~~~~~~~~~

ripple_fpe (top, with parameter PIPES = 2, legal 1 or 2; generate u_pipe1 only for PIPES == 2), fpe_load (u_load), fpe_apb (u_apb, pclk domain), fpe_ctrl (u_ctrl: command crossing core side, queue-take rules, status and counters), fpe_nbr (u_nbr: gathers, count register files u_count0/1, list banks), fpe_acc (u_acc: accumulator register files, readback and result port). u_acc reads the register files at pre_slot (raddr from a register) so that read data lands in a register aligned with out_*, adds in one cycle, and writes back; read to write-back is three cycles. A clearing sweep takes 0 in place of the read value when out_first is high.

Wrappers already committed in rtl/: fpe_ram_256x128, fpe_ram_64x256, fpe_ram_256x64, fpe_rf_64x64, fpe_clock_gate (ICGx1_ASAP7_75t_R, test enable on scan_en), fpe_sync (WIDTH parameter, two stages, no reset), fpe_reset_sync. Macro simulation models are in models/ (fakeram_256x128.sv, fakeram7_64x256.sv, fakeram_256x64.sv, fakeregfile_64x64.sv) and a simulation model of the clock-gate cell for the project's own runs in models/ICGx1_ASAP7_75t_R.sv.

