==========================
KATSURA-BF interface
==========================

KATSURA-BF has three functional ports. Element samples come in at the west edge on ``clk_core``,
detection records go out at the east edge on ``clk_core`` with valid/ready, and a register port on
``clk_cfg`` at the south edge loads the settings and tables and arms each ping. This document gives
what is seen at the pins, in enough detail to verify the block from it. How the block works inside
is in the specification (``doc/spec.rst``).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 8 53

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 80 MHz (12.5 ns), locked to the 62.5 kS/s sample rate
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk_core
     - west
     - element sample valid
   * - ``in_first``
     - in
     - 1
     - clk_core
     - west
     - marks element 0 of a sample, read only with ``in_valid``
   * - ``in_data``
     - in
     - 32
     - clk_core
     - west
     - I in [31:16], Q in [15:0], two's complement
   * - ``det_valid``
     - out
     - 1
     - clk_core
     - east
     - record valid, 0 in reset
   * - ``det_record``
     - out
     - 40
     - clk_core
     - east
     - detection record, meaningful while ``det_valid`` is 1
   * - ``det_ready``
     - in
     - 1
     - clk_core
     - east
     - image-memory writer ready
   * - ``clk_cfg``
     - in
     - 1
     -
     - south
     - register port clock, 20 MHz (50 ns), asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - south
     - request, held with its fields until ``cfg_ack``
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - clk_cfg
     - south
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - south
     - acknowledge, high for one cycle, 0 in reset
   * - ``cfg_error``
     - out
     - 1
     - clk_cfg
     - south
     - request refused, valid with ``cfg_ack``, 0 in reset
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - south
     - read data, valid with ``cfg_ack`` for a read
   * - ``clk_scan``
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz (40 ns)
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - north
     - shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - clk_scan
     - north
     - chains 0 to 7 in the clk_core domain, chain 8 in the clk_cfg domain
   * - ``scan_out``
     - out
     - 9
     - clk_scan
     - north
     - chain outputs, stitched by the flow (tied to 0 in the RTL)

Every output except ``scan_out`` and ``cfg_ack`` comes straight from a register. ``cfg_ack`` passes
one gate with the acknowledge mask, which ``rst_core_n`` clears without a clock edge. No path runs
combinationally from an input to an output. The budgets at the pins are in the integration notes
(``doc/integration.rst``). The design has one parameter, ``DOPPLER_HYPS`` (3 to 5), which sets the
number of matched-filter lanes and of replica macros. The block is built with ``DOPPLER_HYPS`` = 3.

Element input
=============

A beat is a ``clk_core`` edge with ``in_valid`` = 1. The front end sends the 48 elements of a range
sample as 48 beats, element 0 first with ``in_first`` = 1, and may leave cycles with ``in_valid`` = 0
anywhere. The element number counts the beats from the one with ``in_first``, so the beat with
``in_first`` is element 0 and the 48th is element 47. There is no backpressure on this port.

Beats are accepted only during the input phase of an armed ping, which begins with the first beat
with ``in_first`` after the arm has taken effect and ends when PING_LEN + 1 samples have been
accepted. Other beats are ignored, as are:

* beats before the first ``in_first`` of the ping,
* elements past 47 (beats after element 47 without a new ``in_first``),
* every beat while ``rst_core_n`` is low or a ping has ended or been aborted.

The front end must deliver all 48 elements of a sample before the next ``in_first``. A sample cut
short by an early ``in_first`` is outside this contract. The block does not flag it, and the records
of that ping are not specified.

The front end is locked to the core, so samples come one per 1,280 cycles on average. The block
processes a sample in 1,024 cycles while ``det_ready`` is high and keeps up to 3 complete samples
waiting, so an ``in_first`` that finds 3 samples waiting aborts the ping (see `Overrun`_).

Detection output
================

Transfer
--------

A record is transferred at a ``clk_core`` edge where ``det_valid`` and ``det_ready`` are both 1.
While ``det_valid`` is 1 and ``det_ready`` is 0, ``det_record`` holds still and ``det_valid`` stays 1.
``det_valid`` falls only after a transfer, or when ``rst_core_n`` asserts. Every record is
transferred exactly once.

.. list-table:: Record
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - content
   * - [39:28]
     - m
     - range sample index within the ping, 0 to PING_LEN
   * - [27:22]
     - b
     - beam, 0 to 63
   * - [21:19]
     - best
     - hypothesis with the largest squared magnitude, the lowest on a tie, 0 to
       ``DOPPLER_HYPS`` - 1 (0 to 2 as built)
   * - [18:0]
     - mag19
     - its squared magnitude, shifted right by MAG_SHIFT and saturated to 2^19 - 1

A ping sends 64 x (PING_LEN + 1) records, in order of m and, within a range sample, of beam 0 to
63. Every ping's first record has m = 0 and b = 0. The arithmetic that gives ``best`` and
``mag19`` is in the specification. While ``det_ready`` stays high the records of one range sample
come 16 cycles apart, and a range sample's 64 records take at most 1,024 cycles from the first to
one interval past the last. Over a long ping the block sends one record per 20 cycles on average.

det_ready contract
------------------

``det_ready`` is also the engine's run signal. It is captured in a register at the port, and when it
is low the engine's clocks stop. The engine's clock stops at most 3 cycles after ``det_ready``
falls and runs again at most 3 cycles after it rises. A writer must therefore:

* not wait for ``det_valid`` before raising ``det_ready``, and
* keep ``det_ready`` high for at least 1,024 of every 1,280 consecutive cycles, apart from one stall
  within the budget below. Idle time is not banked, so a higher duty earlier in a ping does not make
  up for a lower one later.

A writer that waits for ``det_valid`` never sees one, since the engine cannot form a record while
its clock is stopped. A lower duty lets the engine fall behind the input until the ping overruns.
From steady state, one continuous stall of up to 3,785 cycles is absorbed whatever its phase, and
one that begins while the engine works on a sample, up to about 4,040 (the specification derives
both). At a stop the block holds at most 2 records, one on ``det_record`` and one inside.

Register port
=============

Protocol
--------

The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds all four
until it sees ``cfg_ack`` = 1 at a ``clk_cfg`` edge. ``cfg_ack`` is high for exactly one cycle, and
``cfg_error`` and, for a read, ``cfg_rdata`` are valid in that cycle. In the next cycle the host may
present the next request (``cfg_req`` still high, new fields) or drop ``cfg_req``. A host that
drops ``cfg_req`` or changes a field before ``cfg_ack`` is outside this contract.

.. list-table:: Example, a write followed at once by a read
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - clk_cfg cycle
     - 0
     - 1 .. n-1
     - n
     - n+1
     - ..
     - k
     - k+1
   * - ``cfg_req``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
   * - ``cfg_write``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - any
   * - ``cfg_addr``
     - 0x005
     - 0x005
     - 0x005
     - 0x002
     - 0x002
     - 0x002
     - any
   * - ``cfg_ack``
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
     - 0
   * - ``cfg_rdata``
     - any
     - any
     - any
     - any
     - any
     - STATUS
     - any

The time from ``cfg_req`` to ``cfg_ack`` is not fixed, because the request crosses into
``clk_core`` and back through synchronizers. It is at most 11 ``clk_cfg`` cycles outside a core
reset and the settling after a cfg reset, from the edge at which a request is presented to the edge
at which its ``cfg_ack`` is seen, and longer during and just after a core reset. The host must wait
for ``cfg_ack`` and not count cycles.

A request that is refused is acknowledged with ``cfg_error`` = 1 and ``cfg_rdata`` = 0 and changes
nothing. ``cfg_rdata`` is 0 for an accepted write.

Register map
------------

``cfg_addr`` is a 32-bit word address. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 12 12 48 15

   * - address
     - name
     - access
     - fields
     - reset value
   * - 0x000
     - ID
     - RO
     - 0x4B420000 + ``DOPPLER_HYPS``
     - 0x4B420003 as built
   * - 0x001
     - CTRL
     - RW
     - [0] ARM: writing 1 arms a ping, writing 0 does nothing, reads 1 while a ping is active
     - 0
   * - 0x002
     - STATUS
     - RO, W1C
     - [0] active (RO), [1] overrun (W1C), [2] clip (W1C), [3] busy (RO)
     - 0
   * - 0x003
     - PING_LEN
     - RW
     - [11:0] range samples per ping minus 1 (1 to 4,096 samples)
     - 0
   * - 0x004
     - SCALE
     - RW
     - [3:0] BEAM_SHIFT, [12:8] MAG_SHIFT
     - 0
   * - 0x005
     - D0
     - RW
     - [15:0] common delay, int16 Q8.8 samples
     - 0
   * - 0x006
     - KAPPA
     - RW
     - [15:0] carrier frequency over sample rate, uint16 Q4.12
     - 0
   * - 0x007
     - PULSE
     - RW
     - [3:0] pulse type, selects the replica set
     - 0
   * - 0x040 to 0x06F
     - APOD[0..47]
     - RW
     - [15:0] weight of element 0 to 47, uint16 Q1.15
     - 0x8000 (1.0)
   * - 0x100 to 0x1FF
     - GEO[0..255]
     - RW
     - geometry word, S_b at 0 to 63, F_b at 64 to 127, rho_z at 128 to 255 in [15:0], [31:16]
       stored and read back
     - undefined
   * - 0x200 to 0x2FF
     - REP0[0..255]
     - RW
     - replica word ``{p, k}``, hypothesis 0 in [15:0], hypothesis 1 in [31:16]
     - undefined
   * - 0x300 to 0x3FF
     - REP1[0..255]
     - RW
     - hypotheses 2 and 3. At ``DOPPLER_HYPS`` = 3 only [15:0] is used, and [31:16] is stored and
       read back
     - undefined
   * - 0x400 to 0x4FF
     - REP2[0..255]
     - RW
     - hypothesis 4 in [15:0], present only at ``DOPPLER_HYPS`` = 5. [31:16] is stored and read
       back
     - undefined

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 10 14 76

   * - bit
     - name
     - meaning
   * - 0
     - active
     - same as CTRL[0], 1 from the accepted ARM write to the end or abort of the ping
   * - 1
     - overrun
     - set when a ping is aborted by an overrun, sticky, cleared by writing 1
   * - 2
     - clip
     - set when a coarse delay of the ping was clipped to 0..11, sticky, cleared by writing 1
   * - 3
     - busy
     - 1 while the engine works on a range sample, from its start until its last record has entered
       the output FIFO. 0 while it waits for input, after an abort and after a core reset

Within a replica half, R_I is bits 15:8 and R_Q bits 7:0 (int8), and the word for pulse type p
and tap k is at ``{p[3:0], k[3:0]}``. The formats of the geometry terms are in the specification.

Access rules
------------

* A read of a mapped address is always accepted, during a ping too, and has no side effect.
* A write to STATUS is always accepted. Writing 1 to bit 1 or 2 clears it, and every other bit of
  the write is ignored.
* While a ping is active (CTRL reads 1), every other write is refused. This covers ARM (a repeated
  arm), PING_LEN, SCALE, D0, KAPPA, PULSE, APOD and the tables.
* A write to ID, any access to an unmapped address, and any access to the REP2 range when
  ``DOPPLER_HYPS`` is below 5 are refused.

Every accepted write is therefore idempotent, and a write that is performed twice has the same
effect as one. The settings of a ping are the values at its arm, and they cannot change until it
ends.

Pings
=====

Start and end
-------------

An accepted write of 1 to CTRL[0] arms a ping. CTRL[0] and STATUS.active read 1 from then on, and
the engine's state from any earlier ping is cleared. The ping's first sample is the first one that
starts with ``in_first`` after the arm has taken effect. The arm has surely taken effect once its
``cfg_ack`` has been seen. An ``in_first`` while the ARM write is still in flight may or may not
start the ping, so the front end should start the ping's samples only after that ``cfg_ack``.

The ping ends, and active falls, when all PING_LEN + 1 samples have been processed and the last
record has been transferred. Until then every write except to STATUS is refused, even after the
last sample has come in. A writer that holds ``det_ready`` low at the end of a ping keeps the ping
active.

Overrun
-------

If an ``in_first`` of the ping finds 3 complete samples not yet started by the engine, the ping is
aborted in that cycle:

* STATUS.overrun is set and active falls,
* the sample that began with that ``in_first`` is not accepted, and the input is ignored from then
  on,
* no further record of the ping is sent, except those the block already holds (at most 2), which
  are still transferred by valid/ready, and
* the engine stops with its clocks gated, until the next arm clears it.

A sample counts as complete from the cycle after its element 47 is taken. An idle engine starts a
complete sample in the first cycle in which its clock runs, from 8 cycles after its element 47 is
taken. With ``det_ready`` high that is 8 cycles after, so an ``in_first`` up to 7 cycles later still
finds it waiting. A sample that had to wait starts as the engine finishes issuing the one before,
1,024 cycles in which the engine's clock runs after that one's start.

If the refused sample has index a (it would have been range sample a), the records sent are the
first records of the full ping, in order, and at most 64 x (a - 3) of them. A clip in a range sample whose
records were all sent sets STATUS.clip. A clip in a sample that the engine had started may set it,
and a clip in a later sample does not.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - table (GEO, REP) write during a ping
     - refused with ``cfg_error``, the table is unchanged and the ping goes on
   * - APOD write during a ping
     - refused with ``cfg_error``, the weight is unchanged
   * - PING_LEN, SCALE, D0, KAPPA or PULSE write during a ping
     - refused with ``cfg_error``, the register is unchanged
   * - ARM write during an active ping, including its drain after the last sample
     - refused with ``cfg_error``, the ping goes on unchanged
   * - ARM write that arrives as a ping ends
     - order free. It is either refused (``cfg_error`` = 1, no ping armed) or accepted (a new ping
       is armed), and ``cfg_error`` tells which
   * - read of a table, APOD or register during a ping
     - accepted, the current value, no side effect. Table reads use the macro's load port while the
       engine reads the other port
   * - STATUS write of 1 in the cycle that sets the same bit
     - the set wins and the bit reads 1
   * - ARM write in flight when ``in_first`` arrives
     - order free. The sample starts the ping only if the arm took effect first, otherwise the
       ping starts at the next ``in_first``
   * - ``in_first`` of a new sample with 3 samples waiting
     - overrun abort, see `Overrun`_
   * - the same, in the cycle where the engine starts one of the waiting samples
     - overrun abort. The lag is counted before the start of that cycle
   * - ``det_ready`` low at a stop
     - ``det_valid`` and ``det_record`` hold, no transfer, the engine stops within 3 cycles and the
       block holds at most 2 records. Nothing is lost or repeated
   * - ``det_ready`` high while ``det_valid`` is 0
     - no transfer, and this is the required behaviour between records
   * - next ping armed while records of an aborted ping are still held
     - the old records are transferred first, in order, then the new ping's records from m = 0,
       b = 0
   * - request in flight or made while ``rst_core_n`` is low
     - no ``cfg_ack`` until the core is out of reset. The request is then performed once more and
       acknowledged once with the reply of that performance. It may also have been performed before
       the reset
   * - request in flight when ``rst_cfg_n`` asserts
     - abandoned, no ``cfg_ack``. The core may still perform it once, exactly as requested
   * - ARM repeated after a cfg reset removed its acknowledge
     - if the first ARM took effect, the repeat is refused with ``cfg_error`` and the ping goes on.
       Otherwise the repeat arms the ping. The host can read CTRL to tell
   * - table write when ``rst_core_n`` asserts
     - every table word is undefined after the reset, not only the one addressed
   * - ARM in flight across a core reset
     - performed after the release, so a ping starts on undefined tables. The host must let it end
       (or reset the core again) before it can load the tables

Resets
======

Each reset is asserted asynchronously and released synchronously inside the block. No port accepts
a transfer while the logic behind it is in reset. The two resets may be used alone or together.

rst_core_n alone
----------------

From the assertion, ``det_valid`` is 0, the input is ignored, no ping is active, and records held
in the block are lost. The core leaves reset on the second ``clk_core`` edge after ``rst_core_n``
rises. Then:

* the registers hold their reset values (CTRL, STATUS, PING_LEN, SCALE, D0, KAPPA and PULSE are 0,
  every APOD weight is 0x8000),
* the GEO and REP tables, the delay lines and the beam history are undefined, and the host must
  load the tables again before arming,
* input samples are ignored until a ping is armed and its first ``in_first`` arrives,
* ``det_valid`` stays 0 until a new ping sends a record.

The register port withholds ``cfg_ack`` from the assertion until the release has passed its
synchronizers in ``clk_cfg``, and requests are handled as in `Where requests meet`_. The
``clk_cfg`` side is not reset. A request raised in the first cycle after the release waits for
those synchronizers and is then performed once.

rst_cfg_n alone
---------------

From the assertion, ``cfg_ack`` and ``cfg_error`` are 0 and the port is idle. An outstanding request
is abandoned, with no ``cfg_ack``. The core may still perform it once, with the address, data and
direction the host gave, because the held fields have no reset. Processing goes on, and the
registers, the tables, a running ping and its records are not affected.

A request raised in the first cycle after the release is taken a few cycles later, once the
port's reset synchronizer has let go and the core has finished any abandoned handshake. It is
performed once and never merged with the abandoned one.

Both resets
-----------

Both sets of effects apply. After both releases, no request is pending and the block is as after
power-up, with undefined tables.

Test mode
=========

``scan_mode`` is static. With ``scan_mode`` = 1, ``clk_scan`` drives both the clk_core and the
clk_cfg domains, and both resets come straight from their pins. ``scan_en`` = 1 shifts the chains
and holds every regional clock gate open. Chains 0 to 7 hold the clk_core domain and chain 8 the
clk_cfg domain. In functional operation ``scan_mode`` and ``scan_en`` must be 0.
