Twinflower-XPC interface
========================

This manual gives everything that can be seen at the ports and registers of
``xpc_top`` and of the hardened tile ``xpc_tile``. It is written to verify from:
each rule that a testbench needs is stated once here, and doc/spec.rst
explains how the design meets it.

Conventions
-----------

A cycle is one period of ``core_clk`` unless another clock is named. An edge is
a rising edge. Edge *e* ends cycle *e*, so a register loaded at edge *e* shows
its new value during cycle *e* + 1. A four-state value is a pair (value,
unknown). Unknown = 1 means X or Z, and the value bit of an unknown pair is 0.
ENTRIES is the number of net-state entries per lane, 128 in this design.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``fabric_clk``
     - in
     -
     - host clock, 400 MHz, asynchronous to ``core_clk``
   * - ``scan_clk0`` .. ``scan_clk3``
     - in
     -
     - shift clocks of groups 0 to 3, 300 MHz, a quarter period apart
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, active low
   * - ``fabric_rst_n``
     - in
     - async
     - host-domain reset, active low
   * - ``instr_valid``
     - in
     - core
     - the bundle on ``instr_step`` and ``instr_data`` is valid this cycle
   * - ``instr_step[6:0]``
     - in
     - core
     - step index of the bundle, 0 to ENTRIES-1
   * - ``instr_data[3199:0]``
     - in
     - core
     - 64 lane words of 50 bits, lane *l* at bits 50 *l* + 49 to 50 *l*
   * - ``xalarm[63:0]``
     - out
     - core
     - bit *l* is high for one cycle when lane *l* evaluates a check-point step to unknown
   * - ``ahb_hsel``, ``ahb_haddr[16:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - static
     - test mode, high in shift and capture
   * - ``scan_en``
     - in
     - static in each mode
     - shift enable
   * - ``scan_in[31:0]``
     - in
     - group clock
     - scan chain inputs; chain *c* starts in tile *c* / 4, on that tile's
       group clock
   * - ``scan_out[31:0]``
     - out
     - ``scan_clk0``
     - scan chain outputs, launched by a top register

There is no backpressure on the instruction port: a valid bundle is taken in
every cycle, including back-to-back.

Lane word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of the lane word
     - field
   * - [15:0]
     - truth table; bit *r* is the result for row *r* = op0 + 2 op1 + 4 op2 + 8 op3
   * - [23:16], [31:24], [39:32], [47:40]
     - operand selects 0 to 3
   * - [48]
     - X source
   * - [49]
     - check point

Select code *s* reads:

.. list-table::
   :header-rows: 1

   * - code
     - operand
     - source lane for the onset rule
   * - 0 to ENTRIES-1
     - entry *s* of the lane's own register file
     - own lane
   * - 128 to 191
     - the latest result of lane *s* - 128 (the broadcast)
     - lane *s* - 128
   * - any other
     - unknown
     - own lane

Evaluation
----------

The operands are read in the cycle after the bundle's step decode, as stated
under Timing below. A row *r* is compatible when it agrees with every known
operand. The result is:

* unknown, when the X-source flag is set;
* unknown, when two compatible rows have different table bits;
* otherwise known, with the table bit of the compatible rows.

The result is written to entry ``step`` of the lane, and becomes the lane's
latest result (the broadcast value). An operand *i* is relevant when two
compatible rows that differ only in operand *i* have different table bits.
Every unknown result that is not an X source has a relevant unknown operand.

**Onset.** A step is an onset when its result is unknown and the entry that it
overwrites was known. The overwritten value is the entry's content at the
write, so when the bundle just ahead wrote the same entry, its result is the
old value, although that bundle's operand reads see the value before it. After a bank clear ends, each entry index is armed (see
Timestamp clear); the first write of an armed entry treats the old value as
known and disarms it.

**Source lane.** For an X-source step it is the own lane. Otherwise it is the
source lane of the lowest-numbered relevant unknown operand (op0 first).

**Event.** An onset, or an unknown result at a check point, makes one event
{lane, step, source lane, onset, check}. An unknown check point also raises
``xalarm`` of its lane.

Timing
~~~~~~

A bundle sampled at edge *e* (driven in cycle *e*) is in the tile input
register from edge *e* + 1, its operands are read in cycle *e* + 2, and at edge
*e* + 3 its result is written to the entry and to the lane's result register.
Its alarm reaches ``xalarm`` at edge *e* + 4 and stays for one cycle.

* An entry written by a bundle sampled at edge *e* is read by a bundle sampled at
  edge *e* + 2 or later. A bundle sampled at edge *e* + 1 reads the old value.
* A lane's result is seen through broadcast codes by a bundle sampled at edge
  *e* + 5 or later. Bundles sampled at edges *e* + 1 to *e* + 4 see older results.
* Bundles with ``instr_valid`` low do nothing. They write no entry and leave the
  result registers as they are.

Emulated cycle
~~~~~~~~~~~~~~

The emulated-cycle counter counts valid bundles with step 0 since the core
reset. It steps at the edge that loads such a bundle into the port register. A bundle belongs to the cycle that the counter reads once the bundle
has been counted, so the first emulated cycle after reset is 1 and bundles
before the first step 0 belong to cycle 0. The recorded cycle is exact when a
valid step-0 bundle follows the previous one by at least 96 cycles, which
holds when every emulated cycle issues all its ENTRIES steps.

Event path
----------

Every rule in this section depends only on the instruction stream and on the
start of a clear, BIST or log reset, never on host reads.

Tile event queue
~~~~~~~~~~~~~~~~

Each tile has a 16-entry queue and a sender. In every cycle:

1. The sender takes the queue's head when it is idle or sends its last beat.
2. The events of the cycle enter the queue in lane order (local lane 0 first)
   while it has a free entry, counting the entry that step 1 frees. The rest
   are dropped and counted as dropped events.

The sender transmits an event in four consecutive beats, one event every four
cycles at most. The queue never stalls the pipeline.

An event of a bundle sampled at edge *e* enters its tile queue at edge *e* + 4,
and a queue drop of such an event falls in cycle *e* + 4. An idle sender takes
the head at the next edge and sends the beats in the four cycles after it. The
bank's holding register for the tile is therefore full from cycle *e* + 10 at
the earliest.

Bank intake
~~~~~~~~~~~

Timestamp bank *b* (0 to 3) serves tiles 2 *b* and 2 *b* + 1. The slot of
step *n* of local lane *j* of tile *t* is word 1024 (*t* mod 2) + 128 *j* + *n*
of its bank. For each tile the bank has one holding register, which receives
an event in the cycle after its last beat. A holding register that is still
full when its tile's next event arrives drops that event (counted). It takes
the new event at the same edge at which the bank takes the old one, so this
drop does not happen in steady traffic.

The banks work in two-cycle frames. Counting as cycle *n* the one that ends at
the *n*-th ``core_clk`` edge after ``core_rst_n`` rises, the frame phase is 0
in the odd cycles and toggles every cycle.

* Phase 0: the bank takes one full holding register, reads the slot and
  counts one event taken. When both are full it takes the one that it did not
  take last. The pointer to the last one moves on every take, and points to
  tile 2 *b* + 1 after reset, so tile 2 *b* goes first.
* Phase 1: if the event is an onset and the slot's valid bit is 0, the slot is
  written with {valid = 1, source lane, cycle}. A slot that is already valid
  keeps its first record. A check event is offered to the log queue in this
  cycle.

The full 32-bit cycle is rebuilt as cycle = *C* - ((*C* - bits) mod 4) from
the two cycle bits that travel with the event and the emulated-cycle counter
*C* in the phase-0 cycle that takes the event, which is the cycle before the
slot write. The slot and the log record carry this cycle.

Log queue and log
~~~~~~~~~~~~~~~~~

The log queue has 8 entries and takes up to four check events per cycle, in
bank order (bank 0 first). An event is taken only when the queue has a free
entry and the log has room for it behind the queued events. The entry that
the queue writes to the log in the same cycle does not count as free. Otherwise it is
counted as log overflow. The queue writes one record per cycle to the next log
position. The log holds 256 records and stops when full.

Timestamp clear
~~~~~~~~~~~~~~~

A clear writes zero to all 2,048 words of the four banks, one word of each bank
per cycle, in 2,048 cycles. It starts after every core reset, at the end of
every BIST run, and on the host's clear command. With cycles counted as under
Bank intake, the clear that follows a core reset writes its first word in
cycle 3 and its last in cycle 2050. A clear begins in a phase-0 cycle.
The frame in progress finishes first. Events in the holding registers at the
start, and events that arrive while the clear runs, are dropped and counted.
Every bundle sampled at the edge after the clear's last write, or later, finds
every entry index of every tile armed, so each net that is still unknown
records a new first unknown. (With the last write at edge *W*, the top raises
the tiles' rearm input in cycle *W* + 2 and the flags are set at edge *W* + 3,
ahead of the first write at *W* + 4.)

BIST
~~~~

The host's BIST command starts BIST in the cycle after the command, in any
phase, and abandons the frame in progress (its event stays counted as taken,
and its slot write and log offer are lost). BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0) on the four banks and the log at once, one operation per cycle,
10 x 2,048 = 20,480 cycles. The log takes part only at addresses 0 to 255. The
backgrounds are all zeros and all ones. The command first empties the log
queue, whose events are discarded without being counted, and sets the log
count to zero. While BIST runs, every arriving event is dropped and counted,
and events already in the holding registers are dropped at its start. The
elements without a direction run upwards, and read data is compared in the
next cycle. When BIST ends, BIST done and the fail bits are set one cycle
after the last operation, and the clear begins in the first phase-0 cycle
after that operation. BIST done and the fail bits are cleared when the next
BIST command is taken.

Host interface
--------------

The slave answers 32-bit accesses (``ahb_hsize`` = 2) at word addresses. It
inserts wait states with ``ahb_hreadyout`` low and answers an error with the
two-cycle AHB-Lite ERROR response. A transfer to a core-domain resource crosses
to ``core_clk`` and back, so it takes several fabric cycles. Only the ID
register lies in the fabric domain.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - address
     - name
     - access
     - content
   * - 0x00000
     - ID
     - R
     - 0x58504331
   * - 0x00004
     - STATUS
     - R
     - [0] clear busy, [1] BIST busy, [2] BIST done, [3] BIST failed, [8:4] failed SRAM (banks 0 to 3, log), [9] log full, [10] events dropped and [11] check events not logged (both from the metal-only ECO of release 1.3, 0 before)
   * - 0x00008
     - CONTROL
     - W
     - [0] clear timestamps, [1] start BIST, [2] reset log, [3] take counter snapshot, [4] clear counters (release 1.1); reads 0
   * - 0x0000C
     - LOG_COUNT
     - R
     - records in the log, 0 to 256
   * - 0x00010
     - CYCLE
     - R
     - emulated-cycle counter
   * - 0x00020
     - SNAP_CYCLES
     - R
     - core cycles in the interval, at the last snapshot
   * - 0x00024
     - SNAP_EVALS
     - R
     - four-state evaluations (64 per valid bundle) in the interval, at the snapshot
   * - 0x00028
     - SNAP_TAKEN
     - R
     - events taken by the banks in the interval, at the snapshot
   * - 0x0002C
     - SNAP_DROPPED
     - R
     - events dropped in tile queues, holding registers, clears and BIST in the interval, at the snapshot
   * - 0x00030
     - SNAP_OVERFLOW
     - R
     - check events not logged in the interval, at the snapshot
   * - 0x01000 + 8 *i*
     - LOG_LO[*i*]
     - R
     - record *i*, cycle; the read latches the whole record
   * - 0x01004 + 8 *i*
     - LOG_HI[*i*]
     - R
     - latched record: [5:0] lane, [12:6] step, [18:13] source lane, [19] onset
   * - 0x10000 + 8 *s*
     - TS_LO[*s*]
     - R
     - slot *s* = 128 lane + step, cycle of the first unknown; the read latches the whole slot
   * - 0x10004 + 8 *s*
     - TS_HI[*s*]
     - R
     - latched slot: [5:0] source lane, [6] valid

The counters are 32 bits wide, start at zero after a core reset and wrap.
Writes to read-only registers are ignored and answer OKAY. A read of CONTROL
returns 0. Bits that the table does not name read 0, and a write ignores
CONTROL[31:5]. An address outside the map, or an ``ahb_hsize`` other than 2,
gets ERROR. Command bits that are written as 0 do nothing, and several command bits
in one write act in the order snapshot, clear counters, reset log, BIST,
clear. A clear command
during a clear or BIST, and a BIST command during BIST, are ignored. A BIST
command during a clear stops the clear and starts BIST. A BIST command that
acts at the edge at which BIST done is set is ignored, because BIST counts as
running up to that edge. A clear counts as running up to the edge of its last
write, so a clear command that acts at that edge is ignored, and a BIST
command that acts there stops the clear before its rearm.

The clear busy, BIST busy, BIST done and log full bits (STATUS[0], [1], [2]
and [9]) change within two cycles of the clear, BIST or log event that changes
them. The exact cycle within that bound is free.

A command written over AHB-Lite acts at the fifth core edge after the
host side raises its request, before the host sees OKAY. The host side raises
its request at the first ``fabric_clk`` edge after the address phase is
sampled, or, when the previous transfer's acknowledge still reads 1 after its
synchronizer, at the first edge at which it reads 0. A snapshot holds the
counts up to the cycle before it acts.

Counter intervals
~~~~~~~~~~~~~~~~~

Release 1.1 adds the counter clear, CONTROL[4]. The five counts behind
SNAP_CYCLES, SNAP_EVALS, SNAP_TAKEN, SNAP_DROPPED and SNAP_OVERFLOW run over an
interval, which starts at a core reset or a counter clear. A counter clear
acts at the same edge *A* as a snapshot written with it, the fifth core edge
after the host side raises its request. One write of 0x18 therefore ends one
interval and starts the next, and every core cycle, valid bundle, taken event,
dropped event and check event not logged is counted in exactly one interval.

Each count reaches its counter several cycles after its source, and the
snapshot and the clear of each count are delayed to match. The interval that
ends at edge *A* holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - count
     - up to
   * - core cycles
     - edge *A*; the next interval counts from edge *A* + 1
   * - valid bundles
     - the bundle sampled at edge *A* - 2
   * - events taken by the banks
     - phase-0 cycle *A* - 1
   * - events dropped at a holding register, by a clear or by BIST
     - cycle *A* - 1
   * - events dropped by a tile queue
     - cycle *A* - 2, because a tile reports its drops one cycle late
   * - check events not logged
     - events offered to the log queue in phase-1 cycle *A* - 1

Events dropped because a clear or BIST starts in the same write as the counter
clear therefore fall into the new interval.

The first interval after a core reset holds one core cycle more than it has
bundle slots, because its core-cycle count starts at the fourth edge after
``core_rst_n`` rises and its first bundle is sampled at the third. At full
load, with a valid bundle in every cycle from the first one that counts, the
first interval after a reset gives
SNAP_EVALS = 64 (SNAP_CYCLES - 1), and an interval that starts at a counter
clear gives SNAP_EVALS = 64 SNAP_CYCLES.

The counter clear changes nothing else. CYCLE, the snapshot registers,
LOG_COUNT, the log, the timestamps, the entries and the event queues keep
their contents, and a clear or BIST in progress goes on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - counter clear meets
     - outcome
   * - a snapshot in the same write
     - The snapshot holds the counts of the ending interval, and the counts
       restart from the command's cycle.
   * - a snapshot in a later write
     - The snapshot holds the counts from the command's cycle on.
   * - a core reset
     - The reset clears the counts and the snapshot registers, as without the
       command, and the counts start at zero when it ends. A write that is
       still waiting on the crossing when the host side's copy of the reset
       asserts ends with ERROR, whether the command acted before the reset or
       not, and it never acts after the reset.
   * - a fabric reset
     - A write that ends with ERROR because of the fabric reset may or may not
       have acted. The core domain keeps counting.
   * - a timestamp clear, log reset or BIST
     - Each acts as without the counter clear. The counter clear is not
       ignored during a clear or BIST.
   * - a count that has wrapped
     - The snapshot holds the count modulo 2^32. The new interval starts from
       the command's cycle with nothing carried over from the old count.

Sticky flags
~~~~~~~~~~~~

The metal-only ECO of release 1.3 adds two flags to STATUS, so that one read
tells whether any event was lost in the running interval without a
snapshot. STATUS[10] is set by every dropped event, that is, every event that
SNAP_DROPPED counts. STATUS[11] is set by every check event that the log
queue refuses or that finds the log full, that is, every event that
SNAP_OVERFLOW counts. A check event that is dropped before it reaches the
log queue (at a tile queue, a holding register, by a clear or by BIST) sets
STATUS[10] alone. Each flag is cleared by the counter
clear, CONTROL[4], and by a core reset, and by nothing else. In the layouts of
releases 1.0 to 1.2 and in the base of release 1.3 both bits read 0.

Each event is placed in a cycle *c* by the interval table above: a drop at a
holding register, by a clear or by BIST in cycle *c*, a tile-queue drop in
cycle *c* - 1, and a check event not logged when it is offered to the log
queue in phase-1 cycle *c*. Such an event is counted at edge *c* + 6, and its
flag is 1 from that edge on. A counter clear that acts at edge *A* clears
both flags at edge *A* + 6, the edge at which its counts restart, and the
events of cycle *A*, the first of the new interval, set them at that same
edge. Setting wins over clearing at that edge, so each flag is 1 after edge
*A* + 6 exactly when an event of cycle *A* set it.

A STATUS read samples the register at edge *A* - 1 of its own transfer, the
fourth core edge after the host side raises its request, where *A* is the
edge at which a command written in its place would act. The flags that it
returns are those after edge *A* - 2: a flag reads 1 when an event of its kind
was placed in a cycle *c* with *c* + 6 <= *A* - 2, at or after the cycle of the
last counter clear whose edge *A*\ :sub:`clear` + 6 also lies at or before
*A* - 2, and after the last core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - a flag meets
     - outcome
   * - a counter clear
     - Cleared at edge *A* + 6. An event of cycle *A* - 1 or earlier belongs
       to the old interval and leaves the flag 0, and one of cycle *A* sets it
       again at the same edge.
   * - a snapshot
     - No effect. The snapshot registers and the flags are independent, and a
       write of 0x08 leaves both flags as they were.
   * - a snapshot and a counter clear in one write (0x18)
     - As a counter clear alone.
   * - a timestamp clear
     - Events dropped because of the clear set STATUS[10]. The clear does not
       clear either flag.
   * - BIST
     - The events dropped when BIST starts and while it runs set STATUS[10].
       BIST does not clear either flag.
   * - a log reset
     - Events discarded without being counted set nothing. Events refused in
       the reset's cycle set STATUS[11]. The reset does not clear either flag.
   * - a core reset
     - Both flags read 0 after the reset, and only events counted after it,
       those that the counts of the first interval hold, set them. A STATUS
       read during the host side's copy of the reset gets ERROR, as every
       core-domain read does.
   * - a fabric reset alone
     - No effect. The flags keep their value and the next STATUS read after
       the reset returns them. A write of CONTROL[4] that ends with ERROR
       because of the fabric reset may or may not have acted, as stated under
       Counter intervals, so the flags are then either kept or cleared with
       the counts.
   * - a STATUS read and a setting event
     - The read returns the flag after edge *A* - 2, so an event counted at
       edge *A* - 1 or later is seen by the next read.

A HI read returns the latch of the last LO read of the same kind (log or
timestamp), also during a clear or BIST, and 0 after a core reset. An address
with ``ahb_haddr[1:0]`` other than 0 gets ERROR. ID answers with no wait state.
Writes to read-only core registers cross to the core and answer OKAY. In test
mode the SRAMs are not enabled. A log record at an index at or above LOG_COUNT holds no defined
data.

Ordering on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - event write and host read of one bank
     - The event path goes first. A host read uses a phase-1 cycle with no
       event write, so it waits at most until the bank's 2,048 slots are all
       valid. It returns the slot before or after an event's write, never a
       mix, and the two halves belong to one read.
   * - log write and host read of the log
     - The log queue goes first. A host read takes the first cycle in which
       the queue writes nothing.
   * - host LO read of a bank or the log during a clear or BIST
     - ERROR, with no effect.
   * - clear command and events in flight
     - As stated under Timestamp clear. Which events fall inside the clear
       depends on the crossing's delay, so that split is free, but every event
       is either taken or counted as dropped.
   * - BIST command and events in flight
     - As for the clear.
   * - log reset and check events in flight
     - Events in the log queue at the reset, and those accepted in the reset's
       cycle, are discarded without being counted. Events refused in that cycle
       still count as overflow. Later events are logged from position 0.
   * - snapshot and counting in the same cycle
     - The snapshot holds the counts up to the end of the previous cycle.
   * - counter clear and counting in the same cycle
     - As stated under Counter intervals.

Resets
------

Both resets are asynchronous inputs, active low. Each is synchronized to its
own clock, and the logic behind it resets synchronously. Each reset must stay
low for at least 20 ns with both clocks running. That covers both two-stage
synchronizers, the tile's reset register, the five-cycle broadcast flush and
three fabric cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - behaviour
   * - ``core_rst_n`` alone
     - Entries, result registers, queues, holding registers, counters, the
       emulated-cycle counter, the log count and the BIST state are cleared.
       The instruction port ignores bundles until the reset has passed the
       two-stage synchronizer: the first bundle that counts is the one sampled
       at the third edge after ``core_rst_n`` rises, when the pin rises at
       least a setup time before the first of those edges.
       A clear starts when the reset ends. Host transfers to core-domain
       resources get ERROR while the host side's copy of the core reset is
       asserted, and a transfer that is waiting on the crossing when that copy
       asserts ends with ERROR. The ID register still answers.
   * - ``fabric_rst_n`` alone
     - The AHB slave and the host half of the crossing reset. Every transfer
       whose address phase is sampled while the synchronized fabric reset is
       asserted, and a transfer whose data phase is in progress when it
       asserts, gets ERROR. A write that ends with ERROR because of a fabric
       reset may or may not have taken effect. The core domain keeps running.
   * - both
     - As both rows above. After ``fabric_rst_n`` rises, the first transfer
       that the slave serves is one whose address phase is sampled at the
       third ``fabric_clk`` edge or later. It reaches the core side normally
       once the host side's copy of the core reset has released.

After reset, ``xalarm`` is 0 and ``ahb_hreadyout`` is 1. A broadcast read in
the first steps after a reset returns known 0.

Test ports
----------

In functional and BIST use, ``test_mode`` and ``scan_en`` are 0. There
``scan_out`` follows the last register of each chain and has no meaning (it
reads 0 in the RTL, where the chains are not yet stitched). In shift mode (``test_mode`` = 1, ``scan_en`` = 1) each
group's registers shift on its own ``scan_clk`` *g*. Chain *c* (0 to 31) runs
from ``scan_in[c]`` through quarter *c* mod 4 of tile *c* / 4 and then a 1/32
share of the top's registers to ``scan_out[c]``. The chains invert, since the
kit's scan flop has only an inverting output. When ``scan_en`` falls with
``test_mode`` high, exactly two ``core_clk`` pulses reach all groups (launch and
capture), with ``fabric_clk`` held off. ``scan_en`` must hold each level for
at least four ``core_clk`` cycles. Every core-domain register, the clear and
BIST sequencers included, advances once per capture pulse, while the SRAMs
stay disabled, so a clear that runs on capture pulses leaves the banks as they
were. The SRAM outputs read 0 in test mode.

Tile ports
----------

``xpc_tile`` is placed eight times. Tile *t* holds global lanes
32 (*t* / 4) + 4 *j* + (*t* mod 4), for local lanes *j* = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - the group's clock
   * - ``rst_n``
     - in
     - registered core reset, active low, synchronous
   * - ``test_mode``, ``scan_en``
     - in
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - quarter chains
   * - ``in_valid``, ``in_step[6:0]``, ``in_data[399:0]``
     - in
     - bundle for the tile's lanes, local lane *j* at bits 50 *j* + 49 to 50 *j*, from the port register
   * - ``in_bcast[127:0]``
     - in
     - latest results of all 64 lanes, lane *k* at [2 *k* + 1 : 2 *k*] = {unknown, value}
   * - ``in_rearm``
     - in
     - one-cycle pulse that arms every entry index
   * - ``out_result[15:0]``
     - out
     - the tile's result registers, local lane *j* at [2 *j* + 1 : 2 *j*] = {unknown, value}
   * - ``out_xalarm[7:0]``
     - out
     - alarm of each local lane, one cycle
   * - ``out_ev_first``, ``out_ev_beat[5:0]``
     - out
     - event beats; ``out_ev_first`` marks beat 0
   * - ``out_drop[3:0]``
     - out
     - events dropped by the queue at the last edge

An event is 24 bits, sent as four 6-bit beats, low beat first. The tile does
not know its global lane numbers, so an own-lane source is sent as a flag and
the top turns it into the lane's global number.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [2:0]
     - local lane
   * - [9:3]
     - step
   * - [15:10]
     - source lane, for a broadcast source; 0 otherwise
   * - [16]
     - onset
   * - [17]
     - check
   * - [19:18]
     - two low bits of the emulated cycle
   * - [20]
     - own-lane source (own entry, unknown select code or X source)
   * - [23:21]
     - 0
