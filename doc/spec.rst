==========================
KATSURA-BF specification
==========================

The design
==========

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes the 48 elements of the array as 16-bit complex baseband samples at 62.5 kS/s,
forms 64 beams by delay-and-sum with a focus that follows range, correlates every beam against a
16-tap LFM replica for each Doppler hypothesis, and sends out one 40-bit record per beam and range
cell with the strongest hypothesis and its squared magnitude. It is a flat sky130hd block with eight
SRAM macros. The core runs at 80 MHz, locked to the sample rate, and a register port on its own
20 MHz clock loads the settings and tables.

The data flow is a single pipeline::

   in_* --> input stage --> u_dline0..2 --> sum lanes 0..2 --> beam combine --> u_hist0/1
                                                  ^                                  |
                              u_geo --> delay generator                              v
                                                        u_rep0/1 --> matched-filter lanes
                                                                                     |
                                                                                     v
                                            det_* <-- output FIFO <-- peak selector

The input stage multiplies each element by its apodization weight and writes it into one of three
delay banks, 16 elements per bank. For every range sample the delay generator works out the coarse
delay (whole samples) and the fine phase of each element for each beam. The three sum lanes read
the delayed samples, rotate them by the fine phase and add them up, and the beam combine adds the
three lanes into one beam sample, which it writes to the beam history. The matched-filter lanes
correlate the last 16 history samples of the beam against each hypothesis' replica, and the peak
selector keeps the strongest one.

The arithmetic is the delay-and-sum of "Medical Ultrasound Imaging: Ultrafast Beamforming
Algorithms for Real-Time and High-Quality Imaging", section 2 (A.1B, equations 1 and 2), where the
apodization weights W of equation 1 lower the sidelobes. The focusing delay is taken in the
parabolic (Fresnel) form of equations 6 and 7 of its section 3. Dynamic receive focusing, with the
delay updated along range and a fine phase correction per element, follows "Research on Beam
Control Technology for Phased-Array Diagnostic Ultrasound Imaging" (a dissertation), abstract,
contribution 5, and its contribution 2 on how phase-control accuracy and focusing set the dynamic
range and resolution. The adaptive and synthetic-aperture schemes of both documents are not part
of the design.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 22 46 12

   * - unit
     - instances
     - job
     - region
   * - input stage
     - ``u_input``
     - capture ``in_*``, count elements from ``in_first``, apodize, write the delay banks
     - G_IN
   * - delay generator
     - ``u_delay``
     - coarse delay, fine phase and clip flag of three (element, beam) pairs per cycle
     - G_DS
   * - sum lanes
     - ``u_lane0..2``
     - read, rotate and accumulate 16 elements each
     - G_DS
   * - beam combine
     - ``u_combine``
     - add the lanes, shift, round, saturate, write the history
     - G_DS
   * - matched filter
     - ``u_mf`` with ``DOPPLER_HYPS`` lanes
     - 16-tap complex correlation per hypothesis
     - G_MF
   * - peak selector
     - ``u_peak``
     - squared magnitudes, best hypothesis, record
     - G_MF
   * - output FIFO
     - ``u_fifo``
     - four records behind the ``det_*`` output registers
     - AON
   * - sequencer
     - ``u_seq``
     - ping state, lag and overrun, engine start, gate enables, stall
     - AON
   * - register port
     - ``u_cfg``, ``u_regs``
     - clk_cfg side, handshake crossing, register file, table access
     - AON, clk_cfg

The number of Doppler hypotheses is set by the parameter ``DOPPLER_HYPS``, which can be 3, 4 or 5.
The block is built with three. The size of each unit, as planned and as synthesized, is given in
`Size and the number of hypotheses`_.

Schedule and throughput
=======================

Sample period
-------------

The core clock is locked to the sample rate, so a sample period is exactly
80 MHz / 62.5 kS/s = 1,280 cycles. The front end delivers the 48 elements of a sample one per
cycle, each with ``in_valid``, and marks element 0 with ``in_first``.

Engine schedule
---------------

The engine starts range sample m once its 48 elements are written and it has finished issuing
sample m-1. It issues beams 0 to 63 in order, and within a beam the elements j = 0..15 of all three
lanes together, one per cycle. A beam therefore takes 16 cycles and a range sample

   64 beams x 16 cycles = 1,024 busy cycles,

which leaves 256 spare cycles (20%) in every sample period. The spare cycles are what lets the
engine catch up after a stall. The pipeline fill of sample m overlaps the drain of sample m-1, so
the 1,024 cycles are the issue rate and not the latency.

Beam b's record leaves the peak selector 16 cycles after beam b-1's, so while busy the block sends
a record every 16 cycles, and over a sample period it sends 64 records in 1,280 cycles, one every
20 cycles on average. The bench reports both figures:

* ``busy_cycles``, from the first to the last record of a range sample plus one record interval,
  is 63 x 16 + 16 = 1,024 when ``det_ready`` stays high.
* ``cycles_per_record``, from the first to the last record of the workload divided by the records
  less one, is ((N - 1) x 1,280 + 63 x 16) / (64N - 1) for a ping of N samples. This is just below
  20 for every N (19.90 at N = 40), because the last sample's records come out in 1,008 cycles and
  not 1,280.

Delay-line slots, lag and coarse delay
--------------------------------------

Each delay bank holds 16 samples of its 16 elements. Sample n of element e is written to slot
n mod 16 of bank e >> 4, and the lane that processes range m reads slot (m - coarse) mod 16. A read
and a write meet on one slot only if the sample being written and the sample being read are 16
apart.

We call lag the number of samples that are completely written but not yet started by the engine.
A sample counts as complete from the cycle after its element 47 is taken.
While the engine works on sample m, the samples m+1 to m+lag are waiting, and a new sample may only
be written while the lag is below 3. The newest sample written is therefore at most m+3, and the
oldest one read is m-11 when the coarse delay is 11. The two are at most 3 + 11 = 14 apart.

The one slot left over (15 is the largest distance that still misses) covers the boundary between
samples. When the engine starts m+1, the last reads of m are still in the lane pipeline for a few
cycles, and the lag has dropped by one, so the input may already be writing m+4. Those late reads
are at least m-11, and m+4 - (m-11) = 15, so they still miss the slot being written. That is why
the lag limit is 3 and the coarse delay is saturated to 0..11, since 16 slots = 12 read positions
+ 3 waiting samples + 1 for the boundary.

Stall
-----

``det_ready`` does two things. From the pin, it loads the ``det_*`` output registers and pops the
FIFO in the same cycle (plain valid/ready). It is also captured in ``ready_q`` at the east port, and
``ready_q`` low stops the G_DS and G_MF clocks together on the same edge, so the whole engine
freezes and no partial beam is lost. The input stage keeps writing.

.. list-table:: Stop timing, det_ready falling just before edge 1
   :header-rows: 1
   :widths: 14 14 14 24 34

   * - edge
     - ``det_ready``
     - ``ready_q``
     - ``ds_en_q``, ``mf_en_q``
     - G_DS and G_MF
   * - 1
     - 0
     - becomes 0
     - 1
     - clocked
   * - 2
     - 0
     - 0
     - becomes 0
     - clocked
   * - 3
     - 0
     - 0
     - 0
     - gated, and every later edge

The restart is the same with the levels swapped, so both the stop and the restart take effect
within 3 cycles of ``det_ready``, as required. The three cycles are fixed by the requirement and
the FIFO is sized for them, so no register can be added on this path.

Output FIFO depth
-----------------

At a stop the engine still gets edges 1 and 2. Records are at least 16 engine edges apart, so at
most one new record can be pushed while the record at the output waits. The output registers and
the FIFO then hold at most 2 records between them. The same holds while ``det_ready`` toggles.
Every G_MF edge comes two cycles after a cycle with ``det_ready`` high, so between two pushes the
writer has had at least 14 cycles in which it could take a record. The FIFO has four entries behind
the output registers, which leaves three spare and keeps the pointers simple.

A record that the last edge before a stop leaves in the peak selector's valid flop stays there,
frozen, while the clock is stopped. The FIFO takes a G_MF signal only in a cycle where ``mf_en_q``
is 1, so the frozen record is pushed exactly once, at the first edge after the restart.

Overrun
-------

While the engine is stalled it falls behind the input, and it makes the time up at 256 spare
cycles per sample. If a new sample starts (an accepted ``in_first``) while the lag is already 3, the
ping is aborted. STATUS.overrun is set, that sample is not written, the input stage stops, no
further record enters the FIFO, and the engine goes idle with its state frozen (G_DS and G_MF
enables low). Records already in the FIFO are still delivered.

From steady state the lag limit absorbs one stall of 3,785 cycles whatever its phase, and of about
4,040 cycles if it begins while the engine works on a sample. With the elements of each
sample arriving at the start of its period, sample m starts about 55 cycles after its ``in_first``,
and the ``in_first`` of m+4, which finds m+1 to m+3 waiting, comes 4 x 1,280 = 5,120 cycles after
that of m. The engine needs 1,024 of those cycles for m, so a stall that begins after m has started
can last up to about 5,120 - 55 - 1,024 = 4,041 cycles. A stall that begins between element 47 of m
and its start holds m back as well, so the ``in_first`` of m+3 already finds m to m+2 waiting, which
gives 3 x 1,280 - 47 - 8 = 3,785 cycles. A writer that keeps ``det_ready`` high less than 1,024 cycles in
1,280 on average overruns in a long enough ping, whatever its pattern.

Arming the next ping clears the engine's in-flight state (valid flags, counters, accumulator valid)
with the G_DS and G_MF gates open for the clear. Between an abort and the cycle after that clear
edge, the FIFO push and the sample-done count are blocked whatever the registered enables say.
Without the block, a record valid or sample done that was frozen high at the abort would be taken
in the clear cycle, when the enable is 1 again but the flop still holds the old value.

Arithmetic
==========

The reference model (``model/katsura_model.py``) and the RTL agree bit for bit on every step
below. Integers are two's complement unless marked uint, ``>>>`` is an arithmetic shift right
(floor), and ``sat16`` clamps to -32,768..32,767.

Input stage
-----------

Element e = 0..47 of a sample counts the ``in_valid`` cycles from the one with ``in_first``::

   xI = in_data[31:16], xQ = in_data[15:0]            int16
   w  = APOD[e]                                       uint16 Q1.15, 0x8000 = 1.0
   yI = sat16((xI * w + 2^14) >>> 15), same for Q

The result ``{yI, yQ}`` goes to bank ``u_dline<e >> 4>`` at address ``{m[3:0], e[3:0]}``. The
format allows weights up to 1.99997, so the result is saturated. Elements past 47 are ignored.

Delay generator
---------------

The geometry table ``u_geo`` holds three 16-bit terms in the low half of its words (the upper half
is stored and read back but not used)::

   S_b   = geo[b][15:0]        b = 0..63   int16 Q2.14   steering, samples per unit of v
   F_b   = geo[64+b][15:0]                 int16 Q1.15   focus coefficient
   rho_z = geo[128+z][15:0]    z = m >> 5  uint16 Q0.16  inverse range of zone z

A zone is 32 range samples, so 128 zones cover a ping of 4,096 samples. For element e of beam b
at range m::

   v    = 2e - 47                                      odd, -47..47
   P    = (F_b * rho_z) >>> 8                          int24, 23 fraction bits
   tau  = (S_b * v) * 4 + ((P * v*v) >>> 7) + D0 * 256 16 fraction bits, in samples
   coarse_raw = tau >>> 16
   coarse     = min(max(coarse_raw, 0), 11)            clip event if coarse_raw < 0 or > 11
   phase      = ((tau * KAPPA) >>> 18) & 0x3FF         10 bits, 1/1024 of a carrier cycle

D0 (int16 Q8.8) shifts every delay by the same amount, so the host can centre the spread of
delays in 0..11. A clip sets the sticky STATUS.clip. KAPPA (uint16 Q4.12) is the carrier frequency
over the sample rate, below 16, so the carrier may be up to 1 MHz. Only bits 27:18 of the phase
product survive, so the multiplier forms only the low 28 bits of ``tau[27:0] * KAPPA``.

For example, with a half-wavelength pitch at KAPPA = 2.0 (a 125 kHz carrier, 6 mm pitch) the
steering at 45 degrees spans plus and minus 4.2 samples across the aperture, and D0 = 6.0 puts it
in the middle of the coarse range.

Sum lanes
---------

Lane l = 0..2 handles elements e = 16l + j, j = 0..15, from ``u_dline<l>``::

   x = 0                                   when m < coarse
   x = dline_l[{(m - coarse) mod 16, j}]   otherwise, the {yI, yQ} word

   T[k] = floor(2047 * sin(2*pi*(k + 0.5)/1024) + 0.5)      k = 0..255, 6..2047
   q = phase[9:8], k = phase[7:0], s0 = T[k], c0 = T[255 - k]
   q = 0: (c, s) = ( c0,  s0)        q = 1: (c, s) = (-s0,  c0)
   q = 2: (c, s) = (-c0, -s0)        q = 3: (c, s) = ( s0, -c0)

   rI = xI*c + xQ*s,  rQ = xQ*c - xI*s          rotation by exp(-j*theta),
                                                theta = 2*pi*(phase + 0.5)/1024
   LI_l = sum of rI over j = 0..15, LQ_l likewise

The zero for m < coarse keeps a lane from reading a slot that the ping has not written yet, so
no record depends on an earlier ping or on memory contents after reset. The half step in the table
index makes the quarter-wave table symmetric, so one table gives both sine and cosine. The half-step
bias in theta is the same for every element and drops out of the magnitude.

Beam combine
------------

::

   BI = LI_0 + LI_1 + LI_2,  s = 11 + BEAM_SHIFT         BEAM_SHIFT = SCALE[3:0]
   beamI = sat16((BI + 2^(s-1)) >>> s), same for Q

The fixed 11 removes the phasor gain of 2047. For example, 48 full-scale elements adding in phase
with unit weights reach 48 x 32,767, so BEAM_SHIFT = 6 (a divide by 64) keeps such a beam out of
saturation. The beam sample ``{beamI, beamQ}`` is written to ``u_hist<b & 1>`` at
``{b[5:1], m[3:0]}``.

Matched filter
--------------

Hypothesis h = 0..DOPPLER_HYPS-1 with pulse type p = PULSE[3:0] reads tap k = 0..15 of its
replica from ``u_rep<h >> 1>`` at ``{p, k}``. Even hypotheses use bits 15:0 of the word and odd
ones bits 31:16. Within a half, R_I is bits 15:8 and R_Q bits 7:0, both int8. With B(n) the beam's
history sample at range n, and zero for n < 0::

   yI = sum over k of  bI*R_I + bQ*R_Q         (b = B(m - 15 + k))
   yQ = sum over k of  bQ*R_I - bI*R_Q

which is the correlation with the conjugate replica. The zero before range 0 plays the same part
as the zero in the sum lanes.

Peak selector and record
------------------------

::

   a = yI >>> 8,  c = yQ >>> 8,  mag_h = a*a + c*c
   best  = the h with the largest mag_h, the lowest h on a tie
   mag19 = min(mag_best >> MAG_SHIFT, 2^19 - 1)          MAG_SHIFT = SCALE[12:8]
   record = {m[11:0], b[5:0], best[2:0], mag19[18:0]}

Records leave in order of range m, then beam 0 to 63.

Widths
------

Every intermediate is wide enough for the extreme operands, so nothing wraps. The table gives the
largest magnitude for each step and the width built. Where the built width is wider than needed
we kept the plain width rule (for example 16 x 12 bits gives 28 bits, plus one for the sum).

.. list-table:: Widths of the arithmetic stages
   :header-rows: 1
   :widths: 28 36 18 18

   * - value
     - largest magnitude
     - needs
     - built
   * - ``xI * w``
     - 32,768 x 65,535 = 2,147,450,880 < 2^31
     - int32
     - int33
   * - ``(xI * w + 2^14) >>> 15``
     - -65,535 to 65,533
     - int17
     - int17, then sat16
   * - ``v*v``
     - 2,209
     - uint12
     - uint12
   * - ``F_b * rho_z``
     - 2,147,450,880 < 2^31
     - int32
     - int32
   * - ``P``
     - 8,388,480 < 2^23
     - int24
     - int24
   * - ``(S_b * v) * 4``
     - 32,768 x 47 x 4 = 6,160,384 < 2^23
     - int24
     - int24
   * - ``(P * v*v) >>> 7``
     - 2^23 x 2,209 / 2^7 = 144,769,024 < 2^28
     - int29
     - int29 (product int36)
   * - ``D0 * 256``
     - 2^23
     - int24
     - int24
   * - ``tau``
     - 6,160,384 + 144,769,024 + 8,388,608 = 159,318,016 < 2^28
     - int29
     - int30
   * - ``coarse_raw``
     - 2,431 samples
     - int13
     - int14
   * - ``c``, ``s``
     - 2,047
     - int12
     - int12
   * - ``rI``, ``rQ``
     - 2 x 32,768 x 2,047 = 134,152,192 < 2^27
     - int28
     - int29
   * - ``LI``, ``LQ`` (16 terms)
     - 16 x 134,152,192 = 2,146,435,072 < 2^31
     - int32
     - int33
   * - ``BI``, ``BQ`` (3 lanes)
     - 3 x 2,146,435,072 = 6,439,305,216 < 2^33
     - int34
     - int35
   * - ``BI + 2^(s-1)``
     - 6,439,305,216 + 2^25 < 2^33
     - int34
     - int35
   * - MF product (``bI*R_I`` and the other three)
     - 32,768 x 128 = 2^22
     - int24
     - int24
   * - ``yI``, ``yQ`` (16 taps, two products each)
     - 16 x 2 x 2^22 = 2^27
     - int29
     - int29
   * - ``a``, ``c``
     - 2^27 / 2^8 = 524,288
     - int21
     - int21
   * - ``mag_h``
     - 524,288^2 + 524,280^2 = 549,747,425,344 < 2^39
     - uint39
     - uint41

The matched filter is the one stage with no spare bit. yI reaches +2^27 only when every tap has
b = -32,768 and R = -128 in both I and Q, and int29 holds that exactly. In ``mag_h`` the two squares
cannot both be 2^38, because yQ tops out at 16 x 8,388,480, which gives the 524,280 above.

The delay and its error
=======================

For an element at x on the array, a beam at angle theta and a point at range r, the receive delay
of equations 6 and 7 (section 3 of the review) is, relative to the array centre, with the root
taken over all three terms as the geometry requires,

   tau(x) = (r - sqrt(r^2 - 2 x r sin(theta) + x^2)) / c.

Expanding the root to second order in x/r gives the parabolic form

   tau(x) = (x sin(theta) - x^2 cos^2(theta) / (2r)) / c,

which is what the delay generator computes. With the element position x = v p / 2 (pitch p),
delays in samples and a reference range r_ref, the table terms are

   S_b = (p/2) sin(theta_b) fs / c,   F_b = -(p/2)^2 cos^2(theta_b) fs / (2 c r_ref),
   rho_z = r_ref x (mean of 1/r at the first and last sample of zone z).

The linear term steers the beam and the quadratic term focuses it. The focus moves with range
because rho_z changes every zone of 32 samples, which is the dynamic receive focusing of the
dissertation's contribution 5, done here with a coarse delay and a phase rotation per element.

The error against the exact form comes from three sources. The parabolic form drops the higher
terms of the root, the inverse range is held constant over a zone, and the terms are rounded to
their formats. ``model/delay_error.py`` works out all three for a 48-element array at half a
wavelength (6.00 mm at KAPPA = 2.0), beams from -45 to +45 degrees and the zone values that
``model/sonar.py`` loads. The figures below are its output with its default settings.

.. list-table:: Largest delay error over elements and beams, in samples (model/delay_error.py)
   :header-rows: 1
   :widths: 18 16 16 16 18

   * - range (m)
     - parabolic
     - with zones
     - as computed
     - phase (degrees)
   * - 0.5 to 1.0
     - 0.0960
     - 0.4233
     - 0.4233
     - 304.8, not focused
   * - 1.0 to 2.0
     - 0.0230
     - 0.0578
     - 0.0591
     - 42.5
   * - 2.0 to 5.0
     - 0.0057
     - 0.0205
     - 0.0223
     - 16.0
   * - 5.0 to 10.0
     - 0.0009
     - 0.0033
     - 0.0045
     - 3.2
   * - 10.0 to 20.0
     - 0.0002
     - 0.0008
     - 0.0026
     - 1.9
   * - 20.0 to 49.1
     - 0.0001
     - 0.0002
     - 0.0021
     - 1.5

One range sample is c / (2 fs) = 12 mm, so a zone is 0.384 m and a 4,096-sample ping reaches
49.1 m. The parabolic form alone is within 0.023 samples from 1 m out. Near range the zone
dominates, since 1/r falls by more than a quarter across the zone that starts at 1 m. The rounding
of the terms adds about 0.002 samples (1.5 degrees at this carrier). The phase column is the error that the
rotation sees (KAPPA times the delay error). Below 1 m the focus is not meaningful with 32-sample
zones, and the geometry in the model starts its focused range there.

Memories
========

All eight memories are sky130 SRAM macros with port 0 read/write and port 1 read-only, behind
``sram_256x32`` and ``sram_512x32``. A read is captured at the next rising edge after the address
edge, in a register beside the macro pins. Their Liberty models are typical-only, so every timing
figure on their pins is an estimate.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 12 30 21 21

   * - instance
     - macro
     - content
     - port 0 (region)
     - port 1 (region)
   * - ``u_dline0..2``
     - 32x256
     - delay lines, ``{m[3:0], e[3:0]}``
     - input stage writes (G_IN)
     - sum lane reads (G_DS)
   * - ``u_geo``
     - 32x256
     - S_b, F_b, rho_z
     - table load and read (AON)
     - delay generator reads (G_DS)
   * - ``u_hist0``, ``u_hist1``
     - 32x512
     - beam history of even and odd beams, ``{b[5:1], m[3:0]}``
     - beam combine writes (G_DS)
     - MF lanes read (G_MF)
   * - ``u_rep0``, ``u_rep1``
     - 32x256
     - replicas ``{p, k}``, hypotheses 0 and 1 in ``u_rep0``, 2 and 3 in ``u_rep1``
     - table load and read (AON)
     - MF lanes read (G_MF)
   * - ``u_rep2``
     - 32x256
     - hypothesis 4, only at ``DOPPLER_HYPS`` = 5
     - table load and read (AON)
     - MF lane reads (G_MF)

As built, with three hypotheses, ``u_rep1`` holds hypothesis 2 only. Its odd halves are stored and
read back but not used, so the block still has eight macros.

Every port makes at most one access per cycle. The macros give undefined read data when port 1
reads the word that port 0 writes in the same cycle, and the design keeps that from happening on
every memory:

* ``u_dline``: the lag and coarse rule above keeps a read 1 to 15 samples away from the write.
* ``u_hist``: beam b is read from one macro while beam b+1 is written to the other, and beam b+2
  goes to other addresses of the first. Beam b's own words are next written one range sample
  (1,024 cycles) later, and the history write of beam b comes before the ``beam_valid`` that starts
  its read.
* ``u_geo``, ``u_rep``: the host can write them only while no ping is active, and the engine reads
  them only during a ping.

The tables and the delay-line and history contents are undefined after any core reset, because a
reset that asserts while a macro port is clocked can corrupt the word being addressed, and not only
the word the host meant to write. The host loads the tables again after every core reset.

Register port crossing
======================

clk_cfg and clk_core are asynchronous. The register port crosses with a four-phase level
handshake, in which ``req_level`` goes from clk_cfg to clk_core and ``ack_level`` comes back, each
through a ``sync_2ff``. The request fields are held in clk_cfg registers that have no reset and load only
when a new request starts, in the idle state and with the synchronized acknowledge at 0. The core
samples them only after its synchronized request rises, so they cross qualified, and a cfg reset
cannot change them under the core. The core holds its reply (read data and error) until the request
level falls, and the clk_cfg side captures it when its synchronized acknowledge rises.

On the core side a request takes these ``clk_core`` cycles after its synchronized level rises: the
fields are taken (IDLE), the address decode is registered (DECODE), and the access is performed
(EXECUTE). A register access replies there, and a configuration register is written in the cycle
after from a registered write strobe; a table access or a weight read then passes TABLE_ISSUE,
TABLE_READ and TABLE_REPLY, and a weight write waits in APOD_WAIT for the input stage's clock. The
weights' index is a register of its own that follows the command address a cycle late, and a weight
read's 48-way mux output is captured at the end of TABLE_ISSUE, so that the decode, the index's
fan-out into the input stage, the read mux and the configuration registers' enables across the die
each have a cycle of their own (see `RTL freeze`_). STATUS reads the engine's busy level one cycle
late. The interface gives an upper bound of 11 clk_cfg cycles outside resets, and the host waits
for ``cfg_ack``.

``rst_core_n`` low sets a core-in-reset flag in clk_cfg asynchronously. The flag is released
synchronously and then passes two more clk_cfg flops before any logic uses it, so that every flop
that reads it sees the same value. While it is set no ``cfg_ack`` is given and no request starts.
If the clk_cfg side sees it while a request is out, in REQUEST, WAIT1, WAIT2 or DECIDE, it drops
``req_level`` and returns to idle without an acknowledge.

The synchronized flag also goes back to the core as ``reset_level``, through a ``sync_2ff`` of
its own that reads 0 out of the core's reset. The core leaves reset in RESET_WAIT, moves to
RESET_CLEAR when it sees ``reset_level`` rise and to DONE when it sees it fall, and DONE waits, as
after a reply, until the synchronized request level has been low. The flag is set and cleared by
the core's own synchronized reset, and clears on the first clk_cfg edge after the core leaves
reset, so ``reset_level`` is high for at least one clk_cfg cycle (four ``clk_core`` cycles) that
ends two clk_cfg edges or more after the core is out of reset, and the core always sees it. By the
time ``reset_level`` falls, the clk_cfg side has abandoned every request that met the reset or
started before its flag showed the reset. So the core never takes a request that the clk_cfg side
will abandon, and no request is performed after the release except by the handshake whose reply the
host receives.

The synchronized flag is two cycles late, so a reset that asserts in the two cycles before the
decision, or while ``cfg_ack`` is high, is missed by it. For that case a three-flop reset
synchronizer of its own removes ``cfg_ack`` at the pin from the assertion until the third clk_cfg
edge after the release, which is one edge after the decision can have seen any such reset. The host
then does not see the acknowledge and keeps its request up. In both cases the port starts the held
request again as a new handshake once the flag has been clear for three cycles, and that handshake is
the one whose reply the host receives. The three cycles keep ``req_level`` low long enough for the
core to see it fall, and they keep a late acknowledge of a request abandoned by a cfg reset from
being taken for the next one.

For example, take an ARM whose reply the clk_cfg side has captured, and a 14 ns core reset that
asserts just after the port enters WAIT2. The decision misses the reset and the mask hides its
``cfg_ack``. The port sees the flag, drops ``req_level`` and waits for the flag to clear and for the
three settle cycles. The core, out of reset, waits for ``reset_level`` to rise and fall and for the
request level to be low. The port then starts the ARM again, the core performs it once, and since
the reset has cleared the ping it arms a new one and the host sees ``cfg_error`` = 0. Now take a
29 ns reset that ends 3 ns before a clk_cfg edge, and an ARM that the host raises 25 ns after that
edge. At the next edge the flag is not yet through its synchronizer, and the port starts the ARM. The
core does not take it, because ``reset_level`` has not yet risen. One edge later the port sees the
flag and abandons the request, and it starts it again once the flag has cleared and settled. The
core performs only that handshake.

Because a write can be performed twice, every accepted write must be idempotent. Writes other than
to STATUS are refused while a ping is active (including ARM itself), STATUS writes only clear bits,
and reads have no side effects, so this holds. The visible rules are in the interface
specification.

Clocks, resets and regions
==========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 16 56

   * - clock
     - period
     - pin
     - use
   * - ``clk_core``
     - 12.5 ns
     - north, middle
     - core, 80 MHz from the chip clock generator, locked to the sample rate
   * - ``clk_cfg``
     - 50 ns
     - south, middle
     - register port, asynchronous to ``clk_core``
   * - ``clk_scan``
     - 40 ns
     - north, middle
     - scan shift only

Each reset is asserted asynchronously and released synchronously through a ``reset_sync`` in its
own domain (``u_rst_core_sync``, ``u_rst_cfg_sync``). In scan mode the synchronizers pass the reset
pin straight through. The timing modes are ``func`` and ``scan_shift``.

Regions
-------

The core clock is split into one free-running region and three gated ones. Each gate is a
``clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_4``, with GATE on the region's registered enable and
SCE on ``scan_en``.

.. list-table:: Clock regions
   :header-rows: 1
   :widths: 8 12 10 38 32

   * - region
     - clock
     - gate
     - contents
     - registered enable (AON flop)
   * - AON
     - ``clk_core_root``
     - none
     - sequencer, register file, output FIFO, ``det_*`` registers, ``ready_q``, reset
       synchronizers, ``u_geo`` and ``u_rep*`` port 0
     - free running
   * - G_IN
     - ``clk_in``
     - ``u_gate_in``
     - input capture registers, element counter, apodization weights and multipliers,
       ``u_dline*`` port 0
     - ``in_en_q``: armed input phase, or an apodization write pending
   * - G_DS
     - ``clk_ds``
     - ``u_gate_ds``
     - delay generator, sum lanes, beam combine, ``u_geo`` port 1, ``u_dline*`` port 1,
       ``u_hist*`` port 0
     - ``ds_en_q``: (start pending or engine busy or clear) and (``ready_q`` or clear)
   * - G_MF
     - ``clk_mf``
     - ``u_gate_mf``
     - MF lanes, peak selector, ``u_hist*`` port 1, ``u_rep*`` port 1
     - ``mf_en_q``: (engine busy or MF busy or clear) and (``ready_q`` or clear)

Two rules make the gating safe. A signal out of a gated region into AON logic (record valid,
sample done, the input stage's sample complete) is taken only in a cycle where that region's
registered enable is 1. A signal from AON into a gated region counts as delivered only in a cycle
where that region's registered enable is 1, and the AON sender holds it until then. Between pings
all three gates are closed unless an apodization write opens G_IN.

Both roots have a ``clock_mux``. ``u_clk_core_mux`` makes ``clk_core_root`` and ``u_clk_cfg_mux``
makes ``clk_cfg_root``, and with ``scan_mode`` = 1 both select ``clk_scan``. In scan shift,
``scan_en`` holds every regional gate open. The chains are split by domain (chains 0 to 7 in the
clk_core domain, chain 8 in the clk_cfg domain), so no shift path crosses between the two trees.

Clock trunk plan
----------------

This is the plan that the routed clock tree is held to. ``clk_core`` enters mid north. The root mux
sits at the pin, and delay is added at the root, ahead of the gates, to bring the natural tree up to
the planned latency. The three gates sit in one cluster just south of the clock pin, early on the
trunk, and their clock inputs see about 0.4 ns. From the cluster each region has its own branch of
about 2.8 ns, delay cells behind its gate included. The AON branch leaves the trunk at the same point through a buffer, so all four
branches start together.

How the script builds this plan, and the measured latency of each region on the routed block, are
in the trunk plan table below, which ``checks/clock_latency.tcl`` fills in from the routed database.

.. include:: trunk_plan.rst

The derivative ``katsura_bf_h4`` is built to the same plan. Its measured latencies, from run
signoff-w, are in the table below.

.. include:: trunk_latency_katsura_bf_h4.rst

Every clk_core sink, macro clock pins included, must land within 2.9 to 3.5 ns at ss, so the skew
stays within 0.6 ns, and each region's mean latency must land within 0.2 ns of the 3.2 ns planned
here. The top level balances our neighbours at 3.2 ns, and the port budgets assume it. The clk_cfg
tree is small and has no latency target.

The gate enables pay for the early gates. ``ds_en_q`` and the other enable registers are AON flops,
so they launch at 3.2 ns, and the gate latch closes at its clock input's rising edge at about
0.4 ns in the next cycle. That leaves

   12.5 + 0.4 - 3.2 - 0.375 = 9.3 ns

for clock-to-output, the wire to the cluster and the gate's setup. The plan first put the gates at
1.0 ns (9.9 ns for this path), but delay ahead of the gates delays every region with them, and the
regions' latest sinks bound it long before that (see the trunk plan table). The Gates row is held
within 0.2 ns of its 0.40 ns plan, so this budget stays between 9.1 and 9.5 ns. We place the enable flops next to
the cluster, so the long wire from ``ready_q`` at the east edge sits on the flop-to-flop path
before them, which has the full cycle. The stop path is fixed at three edges (see `Stall`_), so it
cannot take an extra register. Hold on the enable is safe by construction, since the enable
changes at about 3.6 ns while the latch is closed from 0.4 ns to the falling edge at 6.65 ns.

Clock routing
-------------

The clock nets are routed so that they need as few antenna diodes as the floorplan allows. The leaf nets share their metal among
20 to 27 register clock pins and stay on the global router's routes. The branch nets are the hard
case. Each drives two to five clock buffers across up to 1.3 mm, and the router's Steiner routes
leave met3 runs that reach a buffer input and join the driver only through met4. At the met3 etch
such a run is charged to that one gate with no diffusion to drain it, and above about 250 um it
breaks the side-area ratio (run clock-diodes-a). So every branch net gets a comb route instead, set
as guides for the detailed router at the end of global routing and again after each ECO reroute. A
met3 spine runs along the driver's row, joined to the driver's pin below it, with a met4 drop to
every load. Where the macros block that row or a drop, the spine takes the nearest clear row that
keeps a free row from every pin, and the driver joins it by a met4 drop too. Either way no met3 run
touches a gate without the driver, and the net closes only on met4, where the driver's diffusion
counts for all of it. A net with no clear row keeps the router's route. Examples are the branches
whose loads sit on both sides of a macro row (three nets at ``katsura_bf``, two at the derivative, on
the global routes of run clock-diodes-a).

The guides do not bind the detailed router exactly. In run signoff-k it joined a load to a spine two
rows away below met4, across the free row, so one comb at ``katsura_bf`` and two at the derivative
still broke the met3 ratio after routing, and the ECO's antenna rounds repair them with diodes.

Each antenna round keeps the guides that the detailed wires follow. ``repair_antennas`` routes every
net that it gives a diode again in the global router and writes new guides, which at ``katsura_bf``
put 63 nets (combs among them) on other layers than their wires, so the detailed router could not
clear the result and stopped on DRT-1231 (run signoff-n). The round therefore saves every net's guides
first and puts them back afterwards, with li1 and met1 guides added out to any diode outside them
(run eco-g).

The ``clk_cfg`` mux sits on its pin, because the port net has no diffusion of its own and a 100 um
run into the mux input needs a diode.

Floorplan
=========

::

    north:        scan pins        clk_core clk_scan rst_core_n
    +--------------------------------------------------------------------+
    |      | D0 |                     trunk root,      | R0 |    H0      |
    | in   |----|   delay generator   gate cluster      +----+------------|
    | stage| D1 |   and sum lanes        sequencer     MF lanes, peak,    |  det_*
    |      |----|                                       FIFO, det_ regs  |
    |      | D2 |      GEO                              | R1 |    H1      |
    +--------------------------------------------------------------------+
    south:              cfg_*, clk_cfg, rst_cfg_n, register port

The floorplan follows the data from west to east. Element data enter at the west edge, the delay
banks stand in a column next to the input stage, the delay generator and sum lanes fill the middle,
and the matched filter sits between the history and replica macros in the east half, next to the
``det_*`` port.

Outline
-------

Utilization is counted as in the flow's CORE_UTILIZATION, as standard cells, taps and macros over
the core area, measured at global placement with scan flops and before tree and repair. The outline
is derived from the synthesized netlist at ``DOPPLER_HYPS`` = 3 with its flops replaced by scan
flops, and the areas below are those of run place-h3 (``runs/place-h3.rst``).

.. list-table:: Area and outline
   :header-rows: 1
   :widths: 34 44 22

   * - item
     - derivation
     - value
   * - six 32x256 macros
     - 6 x 479.78 x 397.50 um
     - 1.144 mm2
   * - two 32x512 macros
     - 2 x 683.10 x 416.54 um
     - 0.569 mm2
   * - macros
     -
     - 1.713 mm2
   * - standard cells
     - synthesized netlist with scan flops
     - 0.4355 mm2
   * - tap cells
     -
     - 0.0511 mm2
   * - instances
     -
     - 2.200 mm2
   * - core at 45%
     - 2.200 / 0.45
     - 4.89 mm2
   * - die
     - 3:2, sized for that core
     - 2,733.78 x 1,822.52 um
   * - core
     - the die less its margin
     - 2,713.54 x 1,800.64 um (4.886 mm2)
   * - utilization at the floorplan
     - 2.200 / 4.886
     - 45.02%
   * - utilization after global placement
     - the floorplan check on the placed DEF
     - 44.87%

The plan had estimated 0.45 mm2 of standard cells and taps and a core of 2,680 x 1,790 um. Although
synthesis gave about 44% more logic cells than planned, the cell area came out only about 8% larger,
so the core grew by about 1% in each direction.

The outline is fixed from here on, as the chip places it: the floorplan builds this die (and the
derivative's, see `Outline at four`_) and fails unless cells, taps and macros fill 45% of the core
within half a point. The register port's change after release 1.2 (see `RTL freeze`_) brought the
cells to 0.4385 mm2 at the floorplan, 45.09% of this core; sized from the cell area alone, the die
would have grown by one track step to 2,736.54 x 1,824.36 um, over the die-area goal (run
signoff-l).

At ``DOPPLER_HYPS`` = 5 the ninth macro, ``u_rep2``, goes in the south row of the east half. At 45%
utilization that row would need about 3,050 um of core against the 2,865 um that the outline at 5
gives, and the macro placer stops with MPL-0041 because ``u_geo`` overlaps ``u_rep2`` and
``u_dline2`` (run synth-trial). Five hypotheses therefore need a larger outline or another site for
``u_rep2``.

Macros
------

The delay banks stand upright, in N or FS and never turned by 90 degrees. Their supply stripes are
vertical met4 and must cross the horizontal met5 straps, and a turned macro leaves one of
``vccd1`` and ``vssd1`` unconnected at any offset. Port 0 (write) has its pins on the west and south
faces and port 1 (read) on the north and east faces. The column stands 200 um in from the west
core edge, which leaves room for the input stage. With D0 in FS, D1 in N and D2 in FS from the top,
the two read faces share the channel between D0 and D1 and the two write faces the channel between
D1 and D2. The column is 3 x 397.5 + 2 x 100 = 1,392.5 um tall and is centred, so about 204 um is
left at each end for the edge channels, which carry D0's write face and D2's read face.

GEO sits on the south edge one macro channel (60 um) east of the delay-bank column, under the delay
generator. It is mirrored east-west (FN), so its read port faces up and its load port faces south and
east, toward the register port. The channel east of it, 280 um wide at ``katsura_bf``, lies in front
of the register port's pins and carries its bus, the weights and the load port. With GEO midway
between the column and the south row, as in the layouts of release 1.4 and before, it was 170 um,
and global routing of release 1.5's RTL overflowed there (run signoff-t). The history and replica macros line the north and south edges of the east half,
history at the east edge and replica west of it. The north row is flipped (FS) and the south row is
in N, so that every read port faces the matched-filter band between them. A row needs
683.10 + 100 + 479.78 + 40 = 1,303 um of the 1,357 um east half.

The channel between the core edge and each of these rows must be crossed by a met5 strap of both
nets. Its met4 straps end at the macros' keep-out, so with only one met5 strap across the channel the
straps of the other net reach no met5 at all. The power-grid generator then repairs the channel with
a met5 stripe of its own, off the chip grid, which release 1.0 had: ``VDD`` at y = 35.7 um under the
south row and ``VSS`` at y = 1,786.7 um over the north row, each 1.3 to 1.8 mm long. The floorplan
therefore grows each channel from its 60 um minimum until it holds a whole strap of each net. The
south channel must reach past the ``VDD`` strap at 90 um, so the row starts at 103.36 um
(92.48 um of channel), and the north channel must reach down past the ``VSS`` strap at 1,755 um, so
the row ends at 1,741.18 um (70.34 um of channel). The band between the rows is then
1,324.64 - 519.90 = 804.7 um tall.

.. list-table:: Spacing
   :header-rows: 1
   :widths: 60 40

   * - between
     - at least
   * - facing macro pins
     - 60 um (100 um as placed)
   * - delay banks
     - 100 um
   * - macro and core edge
     - 40 um, 60 um where a face carries a 32-bit bus, and a strap of each net across the channel
   * - ``det_*`` registers and ``ready_q`` to their pins
     - within 50 um
   * - ``in_*`` capture registers to their pins
     - within 50 um
   * - SRAM read-data capture register to the macro pins
     - beside the pins, in a fence of six rows

An SRAM launches its read data on the falling edge, so the register that takes port 0's data has half
a cycle. Global placement follows each macro's ``dout0`` nets to the first registers and fences those
registers and the muxes in front of them in a strip of six rows (16.3 um) along the pins, a halo
away from the macro. Without the fence, placement put the replica capture registers by the register
port at the south edge, 1.5 mm from ``u_rep0`` in the north row, and that readback was the worst
setup path (-0.022 ns at ss in run signoff-g, +3.97 ns at placement with the fence in run
closure-a). The captured word reaches the register port's read mux in the full cycle after.

At global route every SRAM input whose driver lies more than 50 um away gets a ``buf_8`` beside its
pin, and every read-data pin whose net reaches a load more than 50 um away gets a ``buf_4``. An SRAM
input is a met4 pin with a gate area of only 0.06 um2, so about 80 um of met4 into it breaks the
antenna ratio. In the first routed runs the diodes that repaired such nets, up to 77 on one net,
pushed their slew past the 1.5 ns limit at ss (run signoff-a). With a ``buf_2`` at the pin (gate
area 0.16 um2) the same happened one step earlier, on nets of up to 0.7 mm that carried up to 69
diodes in front of the buffer (run signoff-b). The ``buf_8`` has an input gate of 0.74 um2, so the
net in front of it can be nearly five times as long before it needs a diode. A read-data pin may
drive at most 27.6 fF.

The other cause was length. Repair at placement only buffered a net where its slew or load
demanded it, so many two-pin nets ran 0.5 to 1.8 mm between a repair buffer and one gate, and global
route hung a diode on them every 10 to 20 um. So every repair step (placement, scan stitch, the tree
step and global route) now also splits any net longer than 400 um. The length follows from the slew
limit. A ``buf_2``, the weakest driver that repair leaves on a long net, reaches 1.5 ns at ss at
about 200 fF. 400 um of met3 costs at most 86 fF (0.215 fF/um), and at one diode (0.98 fF) per
10 um another 40 fF, which leaves a third of the load for the pins and the extracted wire's excess.
In the global-route trial of this change (run wire-trial) the longest net into any macro was 626 um
(``table_wdata``, which fans out to three macros), at most 16 diodes sat on one net against 55
before, 92 nets carried more than four, and 10 pins were over the slew limit at ss on global-route
parasitics with the diodes, against 209 with the ``buf_8`` alone. The electrical repair after the
antenna rounds in the ECO stays in the flow behind this, at a 20% margin and again after its setup
repair (10% until run signoff-l, which left 27 pins at 1.52 to 1.63 ns at ``katsura_bf``).

Pins
----

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pins
     - count
   * - north
     - ``clk_core``, ``clk_scan``, ``rst_core_n`` in the middle, ``scan_mode``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]`` in the west half
     - 23
   * - west
     - ``in_valid``, ``in_first``, ``in_data[31:0]``, middle
     - 34
   * - east
     - ``det_valid``, ``det_record[39:0]``, ``det_ready``, middle
     - 42
   * - south
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, middle
     - 82

The busiest edge, the south, has 82 pins on 2,714 um, so no edge is short of room. In run place-h3
the ``clk_core`` pin sits exactly at the middle of the north edge.

Power grid
----------

The grid has met1 rails, vertical met4 straps and horizontal met5 straps 3.2 um wide on a 90 um
pitch counted from the die's south edge, which is the chip grid. The met5 straps cross every macro
to reach its ``vccd1`` and ``vssd1`` stripes. The chip grid reaches the block only on met5, so the
IR drop is analysed with feed points at the west and east ends of the met5 straps and 5 mW in each
SRAM. Signals use met1 to met4, and met1 to met4 are blocked over the macros, so the channels carry
all routing.

Budgets
=======

Ports and enables
-----------------

Port budgets are measured from the mean clock arrival of 3.2 ns, at which the top level balances
our neighbours, with 375 ps setup uncertainty.

.. list-table:: Timing budgets at ss
   :header-rows: 1
   :widths: 26 34 40

   * - path
     - derivation
     - what it must cover
   * - ``det_valid``, ``det_record`` out
     - 12.5 - 8.1 - 0.375 = 4.0 ns
     - clock-to-output, port buffer and wire
   * - ``det_ready`` in
     - 12.5 - 8.1 - 0.375 = 4.0 ns
     - input buffer, load enable of the 41 output registers and the FIFO read pointer, setup
   * - ``in_*`` in
     - 12.5 - 5.6 - 0.375 = 6.5 ns
     - wire to the capture register and setup
   * - ``cfg_*`` in and out
     - 50 - 20 - 0.375 = 29.6 ns
     - port logic and wire
   * - gate enable
     - 12.5 + 0.4 - 3.2 - 0.375 = 9.3 ns
     - clock-to-output, wire to the cluster, gate setup
   * - SRAM read data
     - 6.25 - 0.55 - 0.375 = 5.3 ns
     - wire to the capture register and setup, from the falling-edge launch (estimate)

The east edge is the tight one. The 4.0 ns must hold at the port registers' own latency, so the
``det_*`` registers and ``ready_q`` sit within the latency window right at the pins. Every 0.1 ns by
which such a register's clock lands later than 3.2 ns comes off the output budget, and every 0.1 ns
earlier comes off the ``det_ready`` budget. The SRAM figure uses about 0.55 ns clock-to-output with
derate, from the typical-only macro model.

IR drop
-------

The limit is 3% per rail, which is 48 mV at 1.60 V. We estimate the load at 100 mW, 40 mW in the
eight macros and a generous 60 mW in the standard cells, which is 62.5 mA. About 20 met5
straps per net share it, 3.1 mA each, spread along 2,714 um and fed from both ends. At the worst-case
met5 sheet resistance of 0.0358 ohm per square a strap is 0.0358 x 2,714 / 3.2 = 30 ohm, and the
largest drop of a uniformly loaded strap fed at both ends is I R / 8 = 3.1 mA x 30 ohm / 8 = 12 mV.

The layers below carry little. The 37.5 mA of the cells spread over about 3 mm2 is about
12.5 mA per mm2, or 34 nA per um of met1 rail (one row is 2.72 um). A 0.48 um rail at the
worst-case 0.145 ohm per square, fed from met4 straps up to 300 um apart, then drops
34 nA x 0.30 ohm/um x 300^2 / 8 = 0.1 mV. The met4 straps and via stacks add a few mV at most.

.. list-table:: IR drop budget per rail
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - budget
     - estimate
     - measured
   * - met5 straps, feed to the middle of the die
     - 16 mV (1.0%)
     - 12 mV (0.7%)
     - to be measured
   * - met4 straps, vias and met1 rails
     - 32 mV (2.0%)
     - a few mV
     - to be measured
   * - total, from the met5 feed points
     - 48 mV (3.0%)
     - under 1%
     - to be measured

The drop on the chip grid up to the feed points belongs to the chip's share of its own limit, since
the drops of the two levels add.

Idle power
----------

Between pings all three gated regions are stopped, so idle power is the AON region's flops, the
trunk up to the gates, the clk_cfg side and leakage. From the register counts of the units, AON
holds about 430 of about 5,000 flops (register file about 60, core side of the register port about
90, FIFO and output registers about 210, sequencer about 70). Adding the trunk and the 90 or so
clk_cfg flops at a quarter of the core rate, that is about 9% of the full-load clock load, and the
datapath switching at full load only makes the share smaller. Leakage at 100 C is 3 to 15 nW per
flop-sized cell in the Liberty (tt to ss), about 0.5 mW for the block, or 1 to 2% of the 30 to
60 mW we expect at full load. Together we expect about 11% against the limit of 15%.

.. list-table:: Idle power
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - estimate
     - measured
   * - idle over full-load standard-cell power
     - 15%
     - about 11%
     - 7.6% on the synthesized netlist (estimate)

The figure is measured from the workload run's activity, over the bench's inter-ping window
(``idle_start_ns`` to ``idle_end_ns``) against its full-load window (``busy_start_ns`` to
``busy_end_ns``). So far it has been measured by our own check (``checks/idle_power.py``) on the
synthesized netlist at ``DOPPLER_HYPS`` = 3 from run synth-trial, at ``tt_025C_1v80`` and without
parasitics, so it stays an estimate until the routed netlist is measured. The idle window drew
2.107 mW against 27.645 mW over two sample periods of full load, which gives 7.6%. Taken over the
whole full-load window the ratio is 6.4%.

Pipelining and timing rules
===========================

The period is 12.5 ns at ss (1.60 V, 100 C). A full adder alone takes about 1.2 ns there, and a
24-bit ripple carry takes 19 to 23 ns, so every stage is budgeted by its logic depth against about
11 ns. Every multiplier has two register stages. The first forms the partial products and a carry-save
tree down to two rows, and the second a prefix final adder (Kogge-Stone or Sklansky). Adders wider than about 12 bits use the
prefix adder module. An SRAM read is captured in a register right at the macro pins at the next
rising edge. No path runs combinationally from an input port to an output port. Every output except
``scan_out`` and ``cfg_ack`` comes straight from a register. ``cfg_ack`` passes one gate with the
acknowledge mask, which ``rst_core_n`` clears without a clock edge.

Size and the number of hypotheses
=================================

Size is counted in logic cells, the synthesized cells without buffers and ties, before scan. The
flow synthesizes the block flat with Yosys (``read_slang``, then a delay-driven ABC run at the ss
corner), and a per-unit pass counts the cells of each unit. The trial synthesis (run synth-trial,
recorded in ``runs/synth-trial.rst``) built the RTL of commit ede7486 at every allowed value of
``DOPPLER_HYPS``. The columns at 4 and 3 below are the frozen netlists of both levels, synthesized
since commit 657f842 with each matched-filter lane's restart flops kept (run trial-h4). The unit
counts equal those of run synth-trial, and the flat netlists are 9 cells smaller at 4 and one at 3.

.. list-table:: Logic cells by unit
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - unit
     - instances
     - planned at 4
     - ``katsura_bf_h4``, at 4
     - ``katsura_bf``, at 3
   * - input stage
     - ``u_input``
     - 3,300
     - 8,472
     - 8,472
   * - delay generator
     - ``u_delay``
     - 7,000
     - 12,528
     - 12,528
   * - sum lanes
     - ``u_lane0..2``
     - 16,000
     - 18,688
     - 18,726
   * - beam combine
     - ``u_combine``
     - 500
     - 1,631
     - 1,631
   * - matched filter
     - ``u_mf``
     - 8,000
     - 14,141
     - 10,721
   * - peak selector
     - ``u_peak``
     - 3,500
     - 3,916
     - 3,761
   * - output FIFO
     - ``u_fifo``
     - 400
     - 924
     - 924
   * - sequencer
     - ``u_seq``
     - 800
     - 514
     - 514
   * - register port
     - ``u_regs``, ``u_cfg``
     - 1,200
     - 1,338
     - 1,310
   * - wrappers and glue
     - top level
     -
     - 30
     - 30
   * - sum of the units
     -
     - 40,700
     - 62,182
     - 58,617
   * - flat netlist
     -
     -
     - 61,565
     - 57,965

The three sum lanes come to 6,196, 6,241 and 6,251 cells at 4 and to 6,243, 6,237 and 6,246 at 3.
The register port is ``u_regs`` (1,070 at 4, 1,042 at 3) and ``u_cfg`` (268). The flat netlist is
what gets placed, and it is about 1% smaller than the sum of the units. At 5 the sum is 65,839 and
the flat netlist 65,117, with ``u_mf`` at 17,456 and ``u_peak`` at 4,143.

Every value is far above the requirement's figure of about 37,000 instances. Three hypotheses come
nearest, so ``DOPPLER_HYPS`` = 3 is the default in the RTL (commit ad14688) and the planned size of
``katsura_bf`` is corrected to about 58,600 logic cells. The planned four hypotheses are built as the
derivative ``katsura_bf_h4``, whose planned size is corrected to about 62,200 logic cells (see `The
derivative katsura_bf_h4`_). The design still accepts 3 to 5, but a fifth hypothesis also needs a
larger outline (see `Outline`_).

The plan's estimates were low mainly in four units:

* the delay generator (12,528 against 7,000), which has three lanes of delay arithmetic, each with
  a 24x12 focus multiply and a 30x16 phase multiply,
* the input stage (8,472 against 3,300), with two 16x16 apodization multipliers, 768 weight bits and
  two 48-to-1 read multiplexers,
* the sum lanes, about 6,240 cells each against 5,300,
* the matched-filter lanes, about 3,400 cells each against 2,000, each with four 16x8 multipliers
  and two 29-bit accumulators.

The derivative katsura_bf_h4
============================

``katsura_bf_h4`` is the block at four Doppler hypotheses, the count that the requirements plan. It
is built and signed off beside ``katsura_bf`` by the same ``make signoff``, from the same RTL below the
top. Its top ``rtl/katsura_bf_h4.sv`` is generated by ``rtl/gen_level_top.py`` from
``rtl/katsura_bf.sv`` and differs only in the module name and the default of ``DOPPLER_HYPS``, so every
instance path below the top is the same. The design description is ``designs/katsura_bf_h4.json``.
The sign-off configuration ``signoff/katsura_bf_h4.toml`` is generated by
``scripts/gen_level_config.py`` from ``katsura_bf``'s, with the met5 feed points of its own die, and
``make check-level-files`` holds both generated files to their sources. ``make LEVEL=katsura_bf_h4``
builds any stage of it under ``build/katsura_bf_h4``.

.. list-table:: What differs between the levels
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - ``DOPPLER_HYPS``, ID register
     - 3, ``0x4B42_0003``
     - 4, ``0x4B42_0004``
   * - matched-filter lanes
     - three
     - four
   * - ``u_rep1``
     - hypothesis 2 in bits 15:0, the odd half unused
     - hypotheses 2 and 3, both halves in use
   * - peak selector
     - six squares per record slot
     - eight squares in the same 16-cycle slot
   * - best codes in the record
     - 0 to 2
     - 0 to 3
   * - G_MF sinks
     - 1,659
     - 2,043 (run trial-h4)
   * - logic cells, flat
     - 57,965
     - 61,565
   * - die
     - 2,733.78 x 1,822.52 um
     - 2,753.10 x 1,835.40 um
   * - bench cases
     - ``tests/cases/h3``
     - ``tests/cases/h4``

Ports, clocks, modes, port budgets, uncertainty, derates, scan chains, the eight macros with their
instances and orientations, and the trunk plan are those of ``katsura_bf``. Throughput does not
change, because the peak selector squares the fourth hypothesis' I and Q in two more cycles of the
same record slot.

Outline at four
---------------

The outline follows the rule of `Outline`_, from the netlist at four with its flops replaced by scan
flops. The areas, die and core below are those of the floorplan stage in run signoff-g, and the
floorplan check of runs ci-g and signoff-g gave the same utilization after global placement.

.. list-table:: Area and outline at four
   :header-rows: 1
   :widths: 34 44 22

   * - item
     - derivation
     - value
   * - macros
     - as at three
     - 1.713 mm2
   * - standard cells
     - synthesized netlist with scan flops
     - 0.4635 mm2
   * - tap cells
     -
     - 0.0522 mm2
   * - instances
     -
     - 2.229 mm2
   * - core at 45%
     - 2.229 / 0.45
     - 4.95 mm2
   * - die
     - 3:2, sized for that core
     - 2,753.10 x 1,835.40 um (5,053,040 um2)
   * - core
     - the die less its margin
     - 2,732.86 x 1,811.52 um (4,950,631 um2)
   * - utilization at the floorplan
     - 2.229 / 4.951
     - 45.03%
   * - utilization after global placement
     - the floorplan check on the placed DEF
     - 44.88% (runs ci-g, signoff-g)

The die is 19.32 um wider and 12.88 um taller than at three. The macro rows stay on the met5 strap
grid, so the north row does not move, and the extra height goes to the north edge channel rather than
to the matched-filter band. Moving the north row up by a half-pitch of the grid would need about
22 um more die height than 45% gives. The band is 1,263.2 x 842.8 um at both counts, and its cell
density after placement went from 19.2% to 20.7% (run trial-h4), so it keeps its height.

RTL freeze at four
------------------

The RTL and both design descriptions are frozen at commit e27da66 for both levels. Below the top
the RTL is that of the earlier freeze (commit ad14688). Synthesis keeps each matched-filter lane's
restart flops since commit 657f842, which moves both frozen netlists (61,565 and 57,965 logic
cells). The derivative's die-area goal is that of its outline above, 5,053,040 um2, and enters its
limits once they are locked with it.

Hard spots at four
------------------

* The matched-filter band. The history read fans out to four multiplier lanes, and each read still
  has half a cycle. At placement the worst path at four was a lane accumulator, from a restart flop
  that flat synthesis had shared across the lanes (run trial-h4). Each lane now has its own.
* The four-way compare. The peak selector compares one magnitude per two cycles against the best so
  far, so a fourth hypothesis adds cycles to the slot and no logic depth.
* The ``u_rep0`` readback into the register port's ``rep_capture_q``. It was the worst setup path at
  both levels while its capture registers sat by the register port (-0.048 ns at four in run
  signoff-g). With the registers fenced beside the macro's data pins it keeps +3.92 ns at four
  (run signoff-h, an estimate on the typical view).
* The east edge. The ``det_*`` and ``ready_q`` paths are those of ``katsura_bf``, beside a denser band.

Implementation results
======================

Both levels are taken to GDS by one ``make signoff`` from a clean checkout, which builds them side by
side and runs the whole signoff command and the project's own checks at each. Release 1.0 (commit
8de45ea, run signoff-e) and release 1.1 (commit 7377aac, run signoff-f) carried ``katsura_bf`` alone;
release 1.2 (commit 63425ee, run signoff-i) signed off both levels, and release 1.3 (commit bda9b7b,
run signoff-q) ``katsura_bf`` alone; release 1.4 (commit f86463c, run signoff-s) signed off both
levels, and so did release 1.5 (commit 88b63fc, run signoff-v). Release 1.6 is run signoff-w, a
``make signoff`` of the RTL frozen at commit 5e010f9 with the locked limits, from an empty build in
two passes (``runs/signoff-w.rst``). Its second pass, at commit e760e06, ended ``SIGNOFF PASS`` at
both levels, and every own check passed at both, so both levels are signed off. The figures below
are from run signoff-w.

The flow places at a density of 0.35 (run place-h3-d35), splits every net longer than 400 um in each
repair, puts each weight readback capture register on its read mux's last gate, builds the trunk as
planned with an own branch buffer for each SRAM clock leaf, routes the tree's branch nets as combs,
buffers the distant SRAM pins at global route, routes with no router violation and then runs the ECO
steps: trunk delay to the plan, hold in scan shift, antenna diodes (each round giving the repaired
nets back their guides), electrical repair at a 20% margin with setup repair on the extracted wires,
hold in scan shift again and a last antenna pass. Every flop is a mux-D scan flop, stitched into
eight clk_core chains and one clk_cfg chain.

Timing is taken by the signoff command at ss, tt and ff with parasitics extracted from the routed
layout, 5% OCV (10% on the SRAMs), 375 ps setup uncertainty and every port budget. Paths through the
SRAM pins rest on the typical-only macro model, so they are estimates, and so are power and IR drop.

.. list-table:: Results of the implementation (run signoff-w)
   :header-rows: 1
   :widths: 30 20 25 25

   * - figure
     - target
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - ``func`` worst setup slack, ss / tt / ff
     - at least 0
     - +0.331 / +2.188 / +2.858 ns
     - +0.440 / +2.271 / +2.937 ns
   * - ``func`` worst hold slack, ss / tt / ff
     - at least 0
     - +0.302 / +0.081 / +0.031 ns
     - +0.359 / +0.114 / +0.049 ns
   * - ``scan_shift`` worst setup slack, ss / tt / ff
     - at least 0
     - +16.462 / +17.834 / +18.375 ns
     - +16.048 / +17.644 / +18.306 ns
   * - ``scan_shift`` worst hold slack, ss / tt / ff
     - at least 0
     - +0.280 / +0.081 / +0.031 ns
     - +0.339 / +0.102 / +0.045 ns
   * - port register skew at ss, ``func`` clk_core / clk_cfg, ``scan_shift``
     - at most 0.5 / 1.5, 1.2 ns
     - 0.229 / 0.010, 0.230 ns
     - 0.176 / 0.013, 0.293 ns
   * - clk_core sinks, range
     - 2.9 to 3.5 ns
     - all 6,000, 2.984 to 3.393 ns
     - all 6,386, 2.930 to 3.392 ns
   * - skew over all clk_core sinks
     - at most 0.6 ns
     - 0.409 ns
     - 0.462 ns
   * - region means AON / G_IN / G_DS / G_MF
     - plan 3.20 ns within 0.2 ns
     - 3.137 / 3.161 / 3.120 / 3.244 ns
     - 3.165 / 3.111 / 3.238 / 3.181 ns
   * - worst clock-pin slew at tt
     - at most 150 ps
     - 141.45 ps
     - 133.40 ps
   * - static IR drop, worst rail
     - at most 3%
     - 0.44% (8.01 mV)
     - 0.46% (8.23 mV)
   * - power on the bench workload, tt
     - none
     - 106.66 mW
     - 109.97 mW
   * - idle standard-cell power over full load
     - at most 15%
     - 10.5%
     - 9.9%
   * - G_MF stop / restart after ``det_ready``
     - at most 3 / 3 cycles
     - 2 / 3
     - 2 / 3
   * - die area
     - at most 4,983,000 / 5,054,000 um2
     - 4,982,369 um2
     - 5,053,040 um2
   * - logic cells
     - none
     - 58,278
     - 61,629
   * - DRC markers, LVS, antenna nets
     - none, clean, none
     - 0, clean, 0
     - 0, clean, 0
   * - ``busy_cycles``, ``cycles_per_record``
     - at most 1,024, at most 20
     - 1,024, 19.9
     - 1,024, 19.9

The tree is balanced on placement estimates of the clock wires, which come out slower than the
extracted routing, so the ECO's trunk step adds delay at each region's tap on the routed wires and
then at any leaf whose registers still see less than 2.95 ns. The slew misses of run signoff-b came
from long nets carrying antenna diodes; with the 400 um wire limit and the ``buf_8`` at the SRAM
inputs the most diodes on one net fell from 69 to 16 (see Macros above and ``runs/signoff-c.rst``).

In release 1.3 (run signoff-q) 47 of the derivative's G_DS sinks arrived above 3.5 ns, under a
branch buffer that drove leaves up to 640 um away. The tree of run signoff-w, built by the same flow,
has all 6,386 sinks within 2.930 to 3.392 ns.

The worst func setup paths at ss of run signoff-w are the register port's command direction
``u_regs.cmd_write_q`` into the sticky STATUS bit ``u_regs.clip_q`` at +0.331 ns at ``katsura_bf`` (33
cells, through the port's write enable), and ``det_ready`` into the output FIFO's
count ``u_fifo.count_q[2]`` at +0.440 ns at the derivative (``runs/signoff-w-paths-katsura_bf.rst``,
``runs/signoff-w-paths-katsura_bf_h4.rst``). The register port's readbacks set the worst setup paths
of release 1.2 (+0.056 and +0.133 ns, run signoff-i); with the change of `RTL freeze`_ their class
had +2.541 ns and more at ``katsura_bf`` and +1.792 ns and more at the derivative in run signoff-q
(our query, ``runs/register-port-paths.rst``), and it was not queried again in runs signoff-s, signoff-v
and signoff-w.

The clock nets of run signoff-w carry antenna diodes, 21 on 12 nets at ``katsura_bf`` and 44 on 11
at the derivative, one branch net of G_DS alone carrying 18 (our query, against 20 on 9 and 35 on 16
in run signoff-v; see `Clock routing`_ and ``runs/clock-diodes.rst``). The clock slew limit holds
with them (141.45 and 133.40 ps at tt against 150 ps).

RTL freeze
----------

Release 1.1 was built from the RTL frozen at commit ad14688, and release 1.2 from the RTL frozen at
commit e27da66 (see `RTL freeze at four`_), which added only the generated top of the derivative.
Release 1.3 was built from the RTL frozen at commit af852a3, release 1.4 from the RTL frozen at
commit c68303d, and release 1.5 from the RTL frozen at commit ae7f6c2. The RTL of both levels is now
frozen at commit 5e010f9, which mends one defect of ae7f6c2 in the register port and changes nothing
else:

* A request that the host raised just after a short core reset could start before the clk_cfg
  side's synchronized flag showed the reset. The core, already out of reset, performed it, and the
  port then abandoned it on seeing the flag and started it again, so it was performed twice and an
  ARM was acknowledged as refused. The core now waits after its reset for ``reset_level`` to rise
  and fall (`Register port crossing`_).

The ARM trials at the end of the bench run ``reset_core`` (also ``+test=reset_core_arm`` alone)
refuse 62 of 100 ARMs raised at the host's first drive after the release on ae7f6c2 and none on
5e010f9, at both levels. Commit ae7f6c2 mended one defect of c68303d:

* After a short core reset the core's request synchronizer still saw ``req_level`` high and the core
  performed the request on its own, and the port, whose decision had missed the reset, started the
  host's held request again, so the core performed it once more. An ARM that had armed a ping was
  then acknowledged as refused. The clk_cfg side now abandons a request when it sees the core in
  reset, and the core leaves reset waiting for the request level to fall (`Register port crossing`_).

The bench run ``reset_core`` fails on c68303d and passes on ae7f6c2 at both levels. Commit c68303d
mended two defects of af852a3:

* A range sample that waited behind another was flagged for start one cycle after the delay
  generator's done, so waiting samples were issued 1,025 cycles apart and a writer that kept the duty
  rule after one long stall overran a 100-sample ping near sample 67. The sequencer now flags it in
  the done cycle.
* The register port's acknowledge decision missed a core reset that asserted in its last two cycles
  or while ``cfg_ack`` was high, so a write could be acknowledged and then lost in the reset, and a
  request that the core performed once more could leave an acknowledge that the next request took as
  its reply. The acknowledge mask and the settle time of `Register port crossing`_ mend it.

The bench runs ``backlog`` and ``reset_core`` of release 1.4 fail on af852a3 and pass on c68303d at
both levels.
Commit af852a3 changed the register port's core side
(``rtl/reg_port_core.sv``, commits af95639 and af852a3) and, in both tops, the input stage's weight
read index:

* Reason. In release 1.2 (run signoff-i, ``runs/signoff-i-paths-*.rst``) the five worst func setup
  paths at ss at both levels started at the command address bit that the netlist calls
  ``apod_index[0]`` and ended in ``reply_rdata`` and ``mag_shift``: +0.056 ns at ``katsura_bf`` (23
  cells) and +0.133 ns at the derivative. In one cycle that register fed the port's address decode,
  the input stage's 48-way weight write decode and its 48-way read mux (768 select loads), and the
  reply mux and the configuration registers' enables after them. Its buffer tree set the decode's
  delay, the read mux ran into the reply, and the enables crossed the die to registers that sit by
  the units that read them. With only the first three changes below (af95639, run signoff-l) the
  worst of these paths started at the registered select ``sel_apod`` and still ran three times
  between the port's state machine and the configuration registers' enable logic, at +0.031 ns, and
  ``cmd_write_q`` to ``mag_shift`` missed by 0.017 ns (``runs/signoff-l.rst``).
* Change. The address decode, the any-select with it, is registered in a cycle of its own (DECODE).
  A free-running copy of the index, valid from DECODE on, drives the input stage's write decode and
  read mux. A weight read takes the table read sequence, with the read mux's output captured at the
  end of TABLE_ISSUE. Each configuration register's write strobe is registered in EXECUTE and the
  register is written in the cycle after, with the command's data still held. STATUS reads the
  engine's busy level from a register (see `Register port crossing`_). No path is excepted for it:
  every new register is timed in one cycle. Every access takes one ``clk_core`` cycle more, a weight
  read three more; the interface gives no cycle count.
* Checks. ``make bench`` passes all 11 runs at both levels. The signoff command's function groups
  at each level (run function-m, ``--only lock,design,bench,coverage,mutants`` at af852a3) give
  99.735% of lines and 99.657% of branches covered (99.45% and 99.48% before) and 29 of 30 mutants
  and 20 of 20 in control logic caught; the survivor is the lane-0 range tag bit of before.
  Equivalence and the gate-level bench passed at both levels in run signoff-m (the derivative, and
  ``katsura_bf`` run again from the ECO) and again in the clean release run signoff-q, which ran
  every check of the signoff command at both levels.
* Outcome (our query, ``runs/register-port-paths.rst``). At the derivative the class's worst path
  went from +0.133 ns to +1.719 ns (run signoff-m) and +1.876 ns (run signoff-n). At ``katsura_bf``
  the paths into the reply and the configuration registers had 2.1 ns and more in signoff-m, but the
  read mux into ``u_regs.apod_capture_q[1]`` had +0.023 ns: placement had put that capture register
  by the reply mux, seven wire buffers from the read mux. Global placement now puts each capture
  register onto the read mux's last gate (no RTL change), and on run signoff-n's routed database
  after the ECO's clock step the class's worst path at ``katsura_bf`` was +2.544 ns (the ECO's own
  extraction). In the release run signoff-q the class's five worst paths at ss are +2.541 to
  +3.415 ns at ``katsura_bf`` and +1.792 to +2.770 ns at the derivative, all from ``apod_index[0]``
  into ``u_regs.apod_capture_q``, on the sign-off databases (our query).
* Size. The flat netlists have 58,177 logic cells at ``katsura_bf`` and 61,624 at the derivative
  (runs signoff-m and signoff-q), against 57,965 and 61,565 before; the planned sizes of about 58,600 and 62,200
  stand.

Verification
============

The reference model ``model/katsura_model.py`` implements the arithmetic above bit for bit and the
access rules of the register port. ``model/gen_cases.py`` writes one case set per hypothesis count,
``tests/cases/h3`` and ``tests/cases/h4``. The self-checking testbench compares every record with the
model, checks every transfer on the ``det_*`` port, and runs the sustained workload that gives
``busy_cycles``, ``cycles_per_record`` and the activity for power. The test that covers each review
finding is listed in ``doc/design_review.rst``.

One testbench serves both levels. It instantiates the top named by the define ``KATSURA_TOP`` in the
level's design description, reads the hypothesis count from the ID register and loads the case set
of that count, with no parameter override. ``make model-check`` regenerates both sets and fails on
any difference or on a set made at the wrong count, and ``make model-check-selftest`` shows it
failing on the set for three filed as the set for four. The replica's Doppler phase is counted from
the pulse centre, so the hypotheses differ at every tap and the two halves of every ``u_rep1`` word
differ. The run ``ties`` plays ``tie_lower`` and ``tie_upper``, in which two neighbouring hypotheses
share a replica and the lower index must win (1 and 2, then 2 and 3 at four, 0 and 1, then 1 and 2
at three). Each case generator fails when a case misses its targets. At four the workloads reach
every best code (``workload_a`` 917, 436, 409 and 798 records with codes 0 to 3), ``tie_lower`` has
327 records where 1 and 2 tie for the largest magnitude, ``tie_upper`` 352 where 2 and 3 tie, and
``saturation`` 775 saturated records. The stall, abort, reset and register runs are those of three
(80 stops, 48 aborted pings, 8 core resets during accesses, 557 register accesses in
``registers``). The run ``backlog`` checks that waiting samples keep their records 16 cycles apart
and start 1,024 cycles apart after a 3,000-cycle stall, and plays a 100-sample ping with a
3,990-cycle stall after a start followed by ``det_ready`` high for exactly 1,024 of every 1,280
cycles, which must end with no overrun. The run ``reset_core`` also pulses ``rst_core_n`` for 1 to
150 ns from 100 ns before the register port's acknowledge decision to 40 ns after it, against a
SCALE write, a REP0 read and an APOD read, with the next requests raised at once, and bench-wide
monitors check that ``cfg_ack`` is low 0.5 ns after the assertion and never rises during the reset.
It then sweeps a ``rst_core_n`` pulse of 2.3 to 61.6 ns across an ARM with no ping active, a write
of APOD[9] and a read of PING_LEN, 120 trials each: 24 starts 10.3 ns apart, from 246.3 to 9.4 ns
before the acknowledge that a probe of the same access measures undisturbed, and 5 widths. An ARM
acknowledged after the assertion must be accepted and leave CTRL at 1, a write must hold its value,
and a read must return the reset value (for each, the value before the reset only if it was
acknowledged before the assertion). Its limits: no trial was acknowledged before the assertion, so
those branches of the checks never ran; the 10.3 ns step can pass over a window shorter than that;
the clock phase of the host against ``clk_core`` barely varies between trials; the tables are not
reloaded between ARM trials; and the run stops at its first failure.

The run ``reset_core`` ends with 150 ARM trials, each with no ping active and the port idle: a
``rst_core_n`` pulse of 2 to 62 ns at a random phase against ``clk_cfg``, and an ARM that the host
raises at its first ``clk_cfg`` drive after the release (100 trials, 0.9 to 50.2 ns after it) or at
a drive during the pulse (50 trials). Each ARM must be acknowledged with ``cfg_error`` = 0 and
``cfg_rdata`` = 0 and leave CTRL at 1, and its one-sample ping runs to its end before the next
trial. The tables are undefined after the reset, so these pings' records are checked for count and
order only. ``+test=reset_core_arm`` runs the trials alone. Their limits: the pulse's phase against
``clk_core`` is neither set nor reported, only the first drive after the release is tried (not the
second), and the second set's pulses all span a falling ``clk_cfg`` edge.

The function checks of the sign-off give the same figures at both levels (run bench-levels, commit
e27da66). The first whole sign-off ran on the routed block of release 1.0 (run signoff-a):

.. list-table:: Sign-off function and logic checks
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - result
     - run
   * - bench
     - pass, every run (busy_cycles 1,024, cycles_per_record 19.9)
     - signoff-a
   * - coverage
     - pass, 99.45% of lines and 99.48% of branches
     - signoff-a
   * - mutants
     - pass, 29 of 30 and 20 of 20 caught
     - signoff-a
   * - gatesim
     - pass, the bench on the synthesized and the routed netlist from random starts and all ones
     - signoff-a
   * - equiv, rtl
     - pass, with ``scan_en`` and ``scan_mode`` held at 0
     - signoff-a
   * - crossings, structure
     - pass, 85 crossings, each under a listed entry
     - signoff-a

One mutant survives: lane 0's range tag register (``u_lane0.sum_m_q[5]``) inverted at its output.
The inverted bit also feeds the register's own hold path, so it toggles on every G_DS edge while the
tag is held. The beam combine loads the tag into ``beam_m_q`` on the sixth G_DS edge after the lane
loads it, so the lane register holds it through five edges, an odd count, and the combine receives
the true value. No output can then differ. The sign-off proof does not decide this within its time
limit, so the testbench checks the premise on the RTL. Probes bound into the sequencer, the sum
lanes and the beam combine count, for every load of each lane's tag register, the G_DS edges that it
holds before the combine takes it. They assert that the count is five, that the tag taken is the one
loaded, and that neither the lane's nor the combine's tag register changes between its loads. A tag
that the clear of the next arm drops after an overrun abort, or that a core reset drops, is counted
as dropped. A run fails if a lane has no tag taken. ``backpressure`` and ``stop_phases`` must also
hold a tag across a G_DS stop, ``overrun`` must meet one at an abort, and ``reset_core`` at a core
reset, which it gets from a reset 4 cycles after a record while the engine runs. The probes are
compiled only by ``make bench`` (define ``RTL_PROBES``), because sign-off builds the same bench on
the gate-level and mutated netlists, which have no such names, and accepts no bench that reaches
inside the design. Those builds print that the check is not run, and so does sign-off's bench check
on the RTL. In run bench-tag every load in the ten runs was taken after exactly five held edges or
dropped, in each of the three lanes alike. In run bench-levels the same held in all eleven runs at
both levels. The ``ties`` run loads 1,024 tags and takes them all, and at four ``overrun`` takes
2,328 of 2,346 (18 dropped), ``reset_core`` 600 of 602 (2 dropped) and ``stop_phases`` takes 29
after a stop:

.. list-table:: Range tag loads per lane, run bench-tag
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - run
     - loads
     - taken
     - taken after a stop (longest)
     - dropped
   * - ``workload``
     - 4,096
     - 4,096
     - 0
     - 0
   * - ``backpressure``
     - 1,536
     - 1,536
     - 82 (40 cycles)
     - 0
   * - ``stop_phases``
     - 1,024
     - 1,024
     - 28 (20 cycles)
     - 0
   * - ``overrun``
     - 2,344
     - 2,326
     - 3, on the clear edge after an abort (543 cycles)
     - 18 by aborts
   * - ``reset_core``
     - 601
     - 600
     - 0
     - 1 by a core reset
   * - ``reset_cfg``
     - 1,280
     - 1,280
     - 0
     - 0
   * - ``registers``
     - 256
     - 256
     - 0
     - 0
   * - ``dr1``
     - 3,072
     - 3,072
     - 0
     - 0
   * - ``dr7``, ``saturation``
     - 1,024 each
     - 1,024 each
     - 0
     - 0

The premise held for every load, so we treat the mutant as equivalent, and no test can kill it. The
sign-off proof still leaves it undecided, so it stays listed as a survivor (run mutants-tag, 29 of 30
and 20 of 20 caught). A second survivor at ede7486 (the REQUEST match of the register port's
reset-seen logic) is caught since 4084ea1 by a request made well after an idle core reset.

References
==========

* "Medical Ultrasound Imaging: Ultrafast Beamforming Algorithms for Real-Time and High-Quality
  Imaging", section 2 (A.1B, delay-and-sum with apodization, equations 1 and 2) and section 3
  (receive delays, equations 6 and 7).
* "Research on Beam Control Technology for Phased-Array Diagnostic Ultrasound Imaging" (a
  dissertation), abstract, contribution 2 (phase-control accuracy and focusing) and contribution 5
  (48-channel receive path with dynamic focus).
