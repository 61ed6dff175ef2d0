Ripple-FPE interface
====================

The engine has three interfaces: a 128-bit load port and a 64-bit result
port on the core clock, and an APB slave on ``pclk``. Numbers, records and
arithmetic are defined in the Ripple-FPE specification.

Ports
-----

================================== === ===== ======= ==== =================================
Port                               Dir Width Clock   Edge Notes
================================== === ===== ======= ==== =================================
``clk``                            in  1             west core clock, 689.7 ps (1.3)
``rst_n``                          in  1     async   west core reset, active low
``pclk``                           in  1             west APB clock, 10 ns
``presetn``                        in  1     async   west APB reset, active low
``ld_valid``                       in  1     clk     west
``ld_last``                        in  1     clk     west last beat of a burst
``ld_data``                        in  128   clk     west header beat, then data beats
``ld_ready``                       out 1     clk     west
``res_valid``                      out 1     clk     east
``res_last``                       out 1     clk     east last word of a packet
``res_data``                       out 64    clk     east
``res_ready``                      in  1     clk     east
``apb_sel``                        in  1     pclk    west
``apb_enable``                     in  1     pclk    west
``apb_write``                      in  1     pclk    west
``apb_addr``                       in  12    pclk    west byte address, bits 1:0 ignored
``apb_wdata``                      in  32    pclk    west
``apb_rdata``                      out 32    pclk    west
``apb_ready``                      out 1     pclk    west
``apb_slverr``                     out 1     pclk    west
``apb_irq``                        out 1     pclk    west level, high while any enabled
                                                          event is pending
``scan_en``                        in  1             west shift enable
``scan_in``                        in  16            west chain inputs
``scan_out``                       out 16            east chain outputs
================================== === ===== ======= ==== =================================

Every input is registered at the port and every output comes from a
register. In RTL the scan outputs are tied low. Scan chains are stitched
after placement.

Load port
---------

A beat moves when ``ld_valid`` and ``ld_ready`` are both high at a rising
edge of ``clk``. ``ld_ready`` comes from a register behind a skid buffer, so
the port may accept up to two beats after it decides to stop. A burst is one
header beat followed by data beats, and the beat with ``ld_last`` high closes
it. A header beat with ``ld_last`` high is an empty burst.

Header beat:

======== ============ ===============================================
Bits     Field        Meaning
======== ============ ===============================================
3:0      ``target``   0: j-set 0, 1: j-set 1, 8 to 11: i-set 0 to 3
15:8     ``first``    first record number
127:16   zero         ignored
======== ============ ===============================================

A j-set burst writes records ``first``, ``first + 1`` and so on, four beats a
record. An i-set burst writes i-records, two beats each, to particle numbers
from ``first``. A j-set burst that closes in mid-record leaves the beats
already written in place, one bank each. An i-record is written whole on its
second beat, since the i-data memory has no write mask, so an i-set burst that
closes after the first beat of a record leaves that record unchanged. Beats past the last record of the set (255 for j, and
``16 * PIPES - 1`` for i) are discarded and raise the load overrun event. A
header with any other target discards its burst and raises the load target
event. A burst raises at most one overrun event. Both kinds still close the
burst, and an overrun burst counts in its set, while a burst with an unknown
target counts in no set.

``ld_ready`` is low during the core reset and rises on the third ``clk``
edge after ``rst_n`` rises. The port accepts data beats of an open burst at
one a cycle, and accepts loads into any set during a readback. It holds a
header at the port, with ``ld_ready`` low from the first edge after the
header enters the port register (so at most one beat follows it into the
skid buffer), while the set cannot be opened:

* a j-set header while that j-set is under sweep;
* an i-set header while any sweep runs.

Result port
-----------

A word moves when ``res_valid`` and ``res_ready`` are both high at a rising
edge of ``clk``. While ``res_valid`` is high and ``res_ready`` is low,
``res_data`` and ``res_last`` hold. ``res_ready`` may be low for any time.

Header word:

======== ========== =================================================
Bits     Field      Meaning
======== ========== =================================================
63:56    ``kind``   1: sum packet, 2: list packet
55:48    ``engine`` the ENGINE register of the sweep's command
47:40    ``iset``   i-set
39:32    ``pipes``  PIPES
31:0     ``length`` words after the header
======== ========== =================================================

The sum packet's length is ``80 * PIPES``. Its words are, for each particle
``p`` in order, ``fx``, ``fy``, ``fz``, ``pot`` and the count word, and the
reduction tree adds them word by word. The list packet's length is
``2 * PIPES + W``. It carries the stored counts and the list words and is
passed through the tree unsummed, so the host separates the engines' lists by
the ``engine`` field and each slot's words by the stored counts. The sum
packet's words follow each other in consecutive cycles while ``res_ready`` is
high. The list packet's header follows the sum packet's last word in the
next cycle while ``res_ready`` is high. In the list packet a particle with no
stored entries costs one idle cycle, and each fall of ``res_ready`` from the
sum packet's last 16 words on can add up to three idle cycles to the list
packet. ``res_data`` is not reset and holds no meaning while ``res_valid`` is
low.

APB
---

The slave has registered inputs and outputs. Every transfer takes exactly
two wait states: ``apb_ready`` is high in the third cycle of the access phase
and low otherwise, with ``apb_slverr`` and, for a read, ``apb_rdata`` valid
in that cycle. ``apb_rdata`` holds its value between reads. A transfer must
have its setup phase, as the APB protocol requires. A transfer whose setup
phase falls in the first cycle after ``presetn`` rises is answered normally.
A write takes effect at the ``pclk`` edge that raises ``apb_ready``.
Addresses not listed read as 0 and ignore writes, without error. Bits outside
a register's fields read 0 and ignore writes.

========= ============ ====== ===========================================
Address   Name         Access Fields
========= ============ ====== ===========================================
0x000     ID           RO     0x46504531
0x004     ENGINE       RW     7:0 engine number, sent in packet headers
0x008     EPS2         RW     31:0 softening squared, f32
0x00C     TBLK         RW     23:0 block time
0x010     JBASE0       RW     15:0 list index of j-set 0, record 0
0x014     JBASE1       RW     15:0 list index of j-set 1, record 0
0x018     WAIT         RW     7:0 ``jcount``, 15:8 ``icount``
0x01C     CAPS         RO     1:0 PIPES, 15:8 i-particles per set
0x020     START        WO     0 ``jset``, 2:1 ``iset``, 3 ``clear``,
                              4 ``readback``, 5 ``wait_j``, 6 ``wait_i``;
                              reads 0
0x024     STATUS       RO     see below
0x028     ERROR        RW1C   see below
0x02C     REFUSED      RO     15:0 refused starts, wrapping
0x030     JBURSTS      RO     7:0 j-set 0, 15:8 j-set 1 closed bursts
0x034     IBURSTS      RO     7:0, 15:8, 23:16, 31:24 i-sets 0 to 3
0x038     SWEEPS       RO     15:0 sweeps completed since the core reset
0x03C     IRQ_ENABLE   RW     0 sweep done, 1 readback done, 2 error
0x040     IRQ          RW1C   0 sweep done, 1 readback done, 2 error
========= ============ ====== ===========================================

The RW registers reset to 0 on the APB reset. A value written takes effect at
the next start, which copies it into the command's hold registers.

STATUS:

===== =============== ================================================
Bit   Name            Meaning
===== =============== ================================================
0     ``queued``      a command is queued (request and acknowledge differ)
1     ``running``     a sweep runs
2     ``readback``    a readback runs
3     ``core_reset``  the core is in reset, from the second ``pclk`` edge
                      after ``rst_n`` falls to the second after it rises
                      (one edge later where the pin changes close to an
                      edge), or the APB side is clearing the request toggle
4     ``open_j0``     a burst is open into j-set 0
5     ``open_j1``     j-set 1
6     ``open_i0``     i-set 0
7     ``open_i1``     i-set 1
8     ``open_i2``     i-set 2
9     ``open_i3``     i-set 3
10    ``waiting``     a load header waits at the port
===== =============== ================================================

Bits 1 to 10 and the count registers are the core's state seen through
synchronizers, a few ``pclk`` cycles late. The core's counters (SWEEPS,
JBURSTS, IBURSTS and the error events behind ERROR) step at most once every
16 core cycles, and not at all in the first 128 core cycles after a core
reset, so that each Gray-coded step is seen whole. A count can therefore lag
bursts that close faster than that, and several events of one kind within one
step raise one event.

ERROR (each bit sticky until written with 1):

===== ================== ================================================
Bit   Name               Set when
===== ================== ================================================
0     ``refused_full``   a start was written while a command was queued
1     ``refused_reset``  a start was written while the core was in reset
2     ``dropped``        a core reset was seen while a command was queued
                         or within two ``pclk`` cycles after the queue
                         emptied
3     ``list_iset``      a sweep was refused for the lists' i-set rule
4     ``load_target``    a burst had an unknown target
5     ``load_overrun``   a burst ran past the last record of its set
6     ``predict_sat``    a predicted displacement saturated
===== ================== ================================================

A refused sweep does not count in SWEEPS and sends no readback. A sweep
counts in SWEEPS when its last pair's sums have been written, and a readback
ends when the list packet's last word has moved. A start written while a
command is queued and the core is in reset sets both ``refused_full`` and
``refused_reset`` and counts once in REFUSED. Every error event sets IRQ bit 2,
even when its ERROR bit is already set, and an event wins over a write of 1 to
the same bit in the same cycle.

A command is taken no sooner than two core cycles after the synchronized
request shows it, and exactly then where the conditions of Sweep start hold
and no burst has closed in the two cycles before. A sweep waiting on a burst
count is taken no sooner than three core cycles after that burst's
``ld_last`` beat has been parsed.

IRQ bit 0 is set when SWEEPS changes, bit 1 when a readback ends, and bit 2
when any ERROR bit is set. ``apb_irq`` is high while ``IRQ & IRQ_ENABLE`` is
nonzero, and changes on the ``pclk`` edge that changes either register.

Requests on one resource
------------------------

================================================ ==========================================================
Case                                             Outcome at the ports
================================================ ==========================================================
j-set header while that j-set is under sweep     ``ld_ready`` falls, the header waits, and it is taken when
                                                 the sweep's last pair has been read from the j-set
i-set header while a sweep runs                  held in the same way until the sweep ends
header waiting when a sweep ends, command queued the load is taken first, and the sweep then starts by
                                                 the rules of Sweep start; a header that reaches the
                                                 head of the port in the cycle of a take also goes first
queued sweep whose j-set or i-set is open        waits until the burst closes
start while a command is queued                  ``apb_slverr``, nothing changes, REFUSED counts it,
                                                 ``refused_full`` is set
start while the core is in reset                 ``apb_slverr``, REFUSED counts it, ``refused_reset`` is
                                                 set
sweep without clear on another i-set             refused when it would start, ``list_iset`` is set, the
                                                 next command may start
result back-pressure                             the readback waits, the next sweep starts only after
                                                 ``res_last`` of the list packet
APB access during the APB reset                  no response (``apb_ready`` stays low)
APB access during the core reset                 normal, but starts are refused as above
load beat during the core reset                  not accepted (``ld_ready`` low)
config write while a command is queued           takes effect at the next start; the queued command keeps
                                                 the values copied at its own start
two loads and a sweep wanting one set            order free between the loads; each burst completes before
                                                 the next is taken
================================================ ==========================================================
