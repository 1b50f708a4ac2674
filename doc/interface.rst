..  ==========================================================================
..  interface.rst : ports, formats and registers of pac
..  ==========================================================================

==================================
Hearst-PAC Interface Specification
==================================

Hearst-PAC estimates the phase aberration across a 64-element receive
aperture from each focused line and keeps a 32-sector table of per-element
delay corrections for the delay-and-sum front end. This document gives
everything that is seen at the ports and registers of the block ``pac``.
All arithmetic is exact, and the reference model in ``model/`` follows it
bit for bit.

1. Ports
========

1.1 Port list
-------------

The ports are listed below by interface. ``L`` is the lane count and ``N``
the number of scan chains less one (section 6).

=================  =====  ======  ========  =========================================
Port               Dir    Width   Clock     Function
=================  =====  ======  ========  =========================================
clk                in     1                 core clock, 100 MHz
rst_n              in     1       async     core reset, active low
s_axis_tdata       in     96      clk       eight 12-bit samples
s_axis_tvalid      in     1       clk       beat valid
s_axis_tlast       in     1       clk       last beat of a line
s_axis_tready      out    1       clk       beat accepted when high with tvalid
corr_data          out    64      clk       four 16-bit corrections
corr_sector        out    5       clk       sector of the current beat
corr_last          out    1       clk       last beat of a sector
corr_valid         out    1       clk       beat valid
corr_ready         in     1       clk       beat taken when high with corr_valid
frame_start        in     1       clk       one-cycle pulse, start of a frame
reg_clk            in     1                 register port clock, up to 25 MHz
reg_rst_n          in     1       async     register port reset, active low
reg_req            in     1       reg_clk   request level
reg_write          in     1       reg_clk   1 for a write, 0 for a read
reg_addr           in     8       reg_clk   byte address
reg_wdata          in     32      reg_clk   write data
reg_rdata          out    32      reg_clk   read data, valid while reg_ack is high
reg_ack            out    1       reg_clk   acknowledge level
test_mode          in     1       static    1 in every test mode
scan_en            in     1       test      scan shift enable
scan_in            in     N+1     both      chain inputs (section 6)
scan_out           out    N+1     both      chain outputs, 0 while scan_en is low
=================  =====  ======  ========  =========================================

``clk`` and ``reg_clk`` are asynchronous to each other, and ``reg_clk`` may
stop between accesses while neither reset is asserted. Every input of the
``clk`` and ``reg_clk`` groups is sampled on the rising edge of its clock,
and every output changes only after that edge.

1.2 Sample stream
-----------------

The front end sends one focused line as 1,024 beats on an AXI4-Stream
link with ``s_axis_tvalid`` and ``s_axis_tready``. Beat ``b`` carries depth
sample ``s = b / 8`` of channels ``8 (b mod 8)`` to ``8 (b mod 8) + 7``.
Channel ``8 (b mod 8) + k`` is in bits ``12k + 11`` to ``12k`` of
``s_axis_tdata``, as a two's complement value. ``s_axis_tlast`` is high on
beat 1,023 only.

A line whose ``s_axis_tlast`` is not on beat 1,023 is a framing error. A
line with an early ``s_axis_tlast`` ends at that beat, and the next beat
starts a new line. A line that reaches beat 1,023 without ``s_axis_tlast``
is received up to and including the beat that carries ``s_axis_tlast``, and
the beat after it starts a new line. Either way the line is discarded and
STATUS.FRAMING is set.

``s_axis_tready`` is low while the core is in reset, during a table clear
and, for first beats, while one is pending (section 4.3), and while the
window banks hold a complete line that correlation has not yet read. Once a
line's first beat is accepted, ``s_axis_tready`` stays high to its last
beat unless ``rst_n`` asserts. Correlation of a line starts only once the
aperture integrator has passed the previous line to the update stage. With
``corr_ready`` held low the block therefore takes the line whose
corrections wait and one more processed line before it stalls the stream,
and no line is lost. ``s_axis_tready`` is also low for exactly one cycle
after an idle period, because a beat that arrives while capture's clock is
stopped restarts that clock first, and for up to two cycles between lines.
Gaps in ``s_axis_tvalid`` are allowed anywhere in a line.

1.3 Correction stream
---------------------

Each line that is processed gives 16 beats of corrections for its sector.
Beat ``m`` (0 to 15) holds the new table values of elements ``4m`` to
``4m + 3``, element ``4m + j`` in bits ``16j + 15`` to ``16j`` of
``corr_data`` as a two's complement value. ``corr_sector`` holds the line's
sector on every beat and ``corr_last`` is high on beat 15. A beat is taken
on a rising edge with ``corr_valid`` and ``corr_ready`` both high.
``corr_valid``, ``corr_data``, ``corr_sector`` and ``corr_last`` are held
while ``corr_valid`` is high and ``corr_ready`` is low. Between the beats of
a line the three data outputs hold the last beat's values. Between lines
``corr_sector`` can change while ``corr_valid`` is low. ``corr_sector`` and
``corr_last`` are 0 from the assertion of ``rst_n``, and ``corr_data`` is
undefined until the first beat. The block never drops a line: while the
front end holds ``corr_ready`` low, lines back up and ``s_axis_tready``
falls.

A table value ``T`` is a delay correction in units of 1/16 sample. A
positive value means that the element's echo arrives late against the
aperture's fitted line, so the front end must read that channel later, by
``T / 16`` samples, on the next firing of that sector. With this sign the
correction loop converges for every gain from 1/256 to 1 (GAIN ``G`` of 1
to 256) until each element's residual is under ``8 / G`` samples, below
which its update rounds to 0 (section 2.6).

1.4 Frame start
---------------

``frame_start`` is a pulse of one ``clk`` cycle from the scanner's sequencer
before the first line of a frame. It is stored until the next first beat is
accepted, and that line takes sector 0. A ``frame_start`` in the same cycle
as an accepted first beat applies to that line. Several pulses before one
first beat act as one. A ``frame_start`` during a line changes nothing in
that line.

2. Line processing
==================

2.1 Sectors
-----------

Every line, including one discarded for a framing error, takes the next
sector when its first beat is accepted: 0 after a ``frame_start``,
otherwise one more than the previous line's. A line whose sector would be
32 or more is an overflow line. After ``rst_n`` the sector is unknown, and
every line is a no-sector line until a ``frame_start`` has been received.

Overflow lines, no-sector lines and framing-error lines are accepted at the
full rate, counted in LINES.DISCARDED, and leave the table and the
correction stream unchanged. They set STATUS.OVERFLOW, STATUS.NOSECTOR and
STATUS.FRAMING respectively. A line that is discarded for several reasons
sets each of their flags and is counted once. Every other line is
processed: its correction beats are streamed and it is counted in
LINES.PROCESSED. Both counts are taken, and the flags of a discarded line
set, on the second ``clk`` edge after the edge that accepts the line's last
beat. REJECTS counts, and STATUS.SATURATED and STATUS.REJECTED set,
between the line's last beat and its last correction beat.

2.2 Settings of a line
----------------------

A line uses the GAIN, THRESHOLD and WINDOW values in force on the clock
edge that accepts its first beat. A write performed on that same edge, or
later, applies from the next line. A line therefore never mixes two
settings, whichever moment the host writes.

2.3 Correlation
---------------

Let ``x_c[n]`` be sample ``n`` (0 to 127) of channel ``c``, rounded to 10
bits with saturation:

.. code-block:: text

   y = (x + 2) >>> 2                    x is the 12-bit sample
   x10 = min(y, 511)                    y is never below -512

For each neighbour pair ``i`` (channels ``i`` and ``i + 1``, ``i`` = 0 to 62)
and each depth window ``w`` (0 to 3), with start ``P = P_w`` from WINDOW,
the block forms, for each lag ``tau`` from -8 to 7,

.. code-block:: text

   R(tau) = sum over n = 0 .. 31 of x10_i[P + n] * x10_(i+1)[P + n + tau]

which is exact in 25 bits.

2.4 Peak and interpolation
--------------------------

The peak ``tau0`` is the lag of the largest ``R``, the lowest lag on a tie.
The estimate is rejected if ``tau0`` is -8 or 7, or if ``R(tau0)`` is below
THRESHOLD (a negative ``R(tau0)`` is below every threshold). Otherwise,
with ``a = R(tau0) - R(tau0 - 1)`` and ``b = R(tau0) - R(tau0 + 1)``, which
give ``a > 0`` and ``b >= 0``,

.. code-block:: text

   s     = a + b
   q     = floor((16 |a - b| + s) / (2 s))      0 .. 8
   delta = q if a >= b, else -q
   D     = 16 tau0 + delta                      1/16 sample, -120 .. 104

which is the parabolic vertex ``(a - b) / (2 (a + b))`` in 1/16 sample,
rounded half away from zero.

2.5 Aperture
------------

For each pair ``i``, with ``n`` accepted estimates of sum ``S``:

.. code-block:: text

   d_i = 0                                            n = 0
   d_i = sign(S) floor((2 |S| + n) / (2 n))           n = 1 .. 4

A pair with ``n = 0`` adds one to REJECTS. Only processed lines are
correlated, so only they count. The profile and its fit are then

.. code-block:: text

   p_0  = 0,  p_k = p_(k-1) + d_(k-1)                  k = 1 .. 63
   S0   = sum of p_k                                   k = 0 .. 63
   S1   = sum of (2k - 63) p_k
   B    = sign(S1) floor((256 |S1| + 43,680) / 87,360)
   R_k  = 256 p_k - 4 S0 - (2k - 63) B

``R_k`` is the element's residual after removing the mean and the
least-squares line, ``r_k = p_k - mean(p) - beta (k - 31.5)`` with
``beta = S1 / 43,680``, in units of 1/256 of the estimate unit, with the
slope rounded to ``B / 128`` per element.

2.6 Table update
----------------

With ``G`` the line's GAIN value, each element of the line's sector becomes

.. code-block:: text

   u_k = (G R_k + 32,768) >>> 16                      round(g r_k), g = G / 256
   T[sector][k] = max(-32,768, min(32,767, T[sector][k] + u_k))

and STATUS.SATURATED is set if any element was limited. The new values are
streamed as in section 1.3.

2.7 Throughput and latency
--------------------------

With ``L`` lanes the correlation of a line takes ``48 ceil(252 / L)`` cycles.
The line interval with back-to-back lines and ``corr_ready`` high is at most
``1,024 + 48 ceil(252 / L) + 8`` cycles. The time from the accepted last
beat of a line to the accepted last correction beat is at most
``48 ceil(252 / L) + 340`` cycles with ``corr_ready`` high.

Within these limits the timing is exact. A line that is offered while a
processed line is in correlation has its first beat accepted exactly
``48 ceil(252 / L) + 5`` cycles after the last beat of the processed line,
provided that the line before that had streamed its last correction beat by
the processed line's last beat and no clear is requested. If that line
streams its last correction beat later, the first beat is accepted at most
``48 ceil(252 / L) + 5`` cycles after it. Back-to-back lines therefore
follow each other every ``1,024 + 48 ceil(252 / L) + 4`` cycles. With
``corr_ready`` high from the first beat of a line to its last correction
beat, the latency is ``48 ceil(252 / L) + 253 + L`` cycles for 2, 3 or 4
lanes. Five lanes do not divide the 252 estimates of a line, and the order
in which the last two are taken depends on the lines processed since
``rst_n``. The latency is then ``48 ceil(252 / L) + 255`` to
``48 ceil(252 / L) + 258`` cycles, and ``48 ceil(252 / L) + 257`` cycles for
the first line processed after ``rst_n``.

3. Register port
================

3.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge that raises ``reg_ack`` until
   ``reg_ack`` falls, and is 0 while ``reg_ack`` is low.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host can raise ``reg_req`` again on the
   edge after it sees ``reg_ack`` low.

Outside a reset and its release stages, ``reg_ack`` rises at most 4
``reg_clk`` cycles plus 4 ``clk`` cycles after ``reg_req`` rises, and falls
at most as long after ``reg_req`` falls. ``reg_ack`` never rises while
either reset is asserted, and never falls while ``reg_req`` is high.

3.2 Register map
----------------

The registers are 32 bits wide at the byte addresses below. Reserved bits
read 0 and ignore writes. Other addresses read 0 and ignore writes.

=======  =========  ======  ============  ===============================================
Address  Name       Access  Reset         Contents
=======  =========  ======  ============  ===============================================
0x00     ID         RO      0x5AC1_0V0L   [31:16] 0x5AC1, [15:8] version V
                                          (section 3.3), [3:0] lane count L
0x04     CONTROL    RW      0x0000_0000   [0] CLEAR
0x08     GAIN       RW      0x0000_0080   [8:0] G, unsigned, g = G / 256
0x0C     THRESHOLD  RW      0x0000_0000   [23:0] unsigned peak threshold
0x10     WINDOW     RW      0x593E_2308   four 7-bit starts P_0 to P_3 at [6:0],
                                          [14:8], [22:16], [30:24]
0x14     STATUS     W1C     0x0000_0000   [0] FRAMING, [1] OVERFLOW, [2] NOSECTOR,
                                          [3] SATURATED, [4] REJECTED where the
                                          revision has it (section 3.3)
0x18     LINES      RO      0x0000_0000   [15:0] PROCESSED, [31:16] DISCARDED
0x1C     REJECTS    RO      0x0000_0000   [31:0] pairs with no accepted window
=======  =========  ======  ============  ===============================================

The WINDOW reset value gives starts 8, 35, 62 and 89. Each start is clamped to 8 to
89 when written (0 to 7 give 8, 90 to 127 give 89), so every read of a
window stays inside its channel.

Writing 1 to CONTROL.CLEAR starts a table clear (section 4.3). CLEAR reads 1
until the clear is complete, and writing 0 has no effect. CLEAR also reads
1 during the clear that follows ``rst_n`` (section 5.1). A write of 1
while a clear is pending or running is absorbed into it.

STATUS bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves
it. LINES and REJECTS count up from 0 after ``rst_n`` and wrap.

3.3 Revisions
-------------

The block is built in the revisions below. They differ only in the ID
version and in STATUS bit [4]; every other register, port, cycle and
value is the same in all of them.

====================  ==========  ===========  ==================================
Revision              ID version  ID reset     STATUS bit [4]
====================  ==========  ===========  ==================================
``pac``               0x01        0x5AC1_010L  reserved: reads 0, writes ignored
``pac_eco``           0x01        0x5AC1_010L  reserved: reads 0, writes ignored
``pac_eco_spares``    0x01        0x5AC1_010L  reserved: reads 0, writes ignored
``pac_metal_eco``     0x02        0x5AC1_020L  REJECTED
``pac_125``           0x01        0x5AC1_010L  reserved: reads 0, writes ignored
``pac_lp``            0x01        0x5AC1_010L  reserved: reads 0, writes ignored
``pac_v2``            0x02        0x5AC1_020L  REJECTED
====================  ==========  ===========  ==================================

With L = 5, ID reads 0x5AC1_0105 where the version is 0x01 and 0x5AC1_0205
where it is 0x02. The version identifies the function and not the database
that a revision is built from. Software reads it to learn whether
STATUS.REJECTED is present. Revisions of one version read the same ID, as
``pac_metal_eco`` and ``pac_v2`` do, and can be told apart only by other
means, such as the chip's own identification.

STATUS.REJECTED is present in the two revisions of version 0x02,
``pac_metal_eco`` and ``pac_v2``, and follows the rules of bits [0] to [3]:

- It is set on every ``clk`` edge on which REJECTS counts up, that is, for
  every pair of a processed line with no accepted window (section 2.5). A
  line whose pairs all have an accepted window does not set it, and a
  discarded line, which is not correlated, never sets it.
- It is sticky. A write to STATUS with bit [4] at 1 clears it; a write with
  bit [4] at 0 leaves it. A write clears only the bits written as 1, so
  bits [0] to [3] and bit [4] are cleared independently.
- If REJECTS counts up on the edge on which a write clears the bit, the bit
  stays set (section 4.2).
- A read returns the value held on the ``clk`` edge on which the core
  serves it. If the bit sets on that edge, the read returns the bit as it
  was before that edge and the bit is set afterwards, and a read of
  REJECTS on that edge returns the count before the increment.
- ``rst_n`` clears it, together with REJECTS (section 5.1). After the
  release it stays clear until REJECTS next counts up. An access that was
  held across the reset returns it clear.
- ``reg_rst_n`` alone does not change it, nor REJECTS; the next access after
  the register port's release returns the value that the core holds.

Since both follow the same events, REJECTED is set exactly when REJECTS
has counted up at least once since the bit was last cleared or since
``rst_n``.

4. Ordering and contention
==========================

4.1 Register writes and lines
-----------------------------

A write to GAIN, THRESHOLD or WINDOW during a line takes effect in the
register at once, and is used from the next line whose first beat is
accepted after it (section 2.2).

4.2 Status and counters
-----------------------

A read returns the value held on the ``clk`` edge on which the core serves
it. A STATUS bit that sets on that edge is not in the value read and stays
set. If a bit sets on the edge on which a write clears it, it stays set.
A counter that increments on the edge of a read returns its old value.

4.3 Table clear
---------------

A clear requested by CONTROL.CLEAR waits until no line is in flight. From
the request, no new first beat is accepted. A line that was accepted,
wholly or in part, before the request completes capture, correlation, its
table update and its correction stream first. The table is then cleared
(all 32 x 64 values to 0). CONTROL.CLEAR falls, and ``s_axis_tready`` may
rise, 516 cycles after the later of the edge that serves the write and the
edge that takes the last beat of the lines in flight (for a processed line,
its last correction beat). The correction stream therefore never carries a
value from both sides of a clear.

4.4 Frame start and lines
-------------------------

A ``frame_start`` applies to the first beat accepted on its edge or later
(section 1.4). The sector of a line in flight is never changed.

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through two ``clk`` stages.
While it is asserted, and until the table clear that follows it is complete
on the 517th ``clk`` edge after the release of ``rst_n``, ``s_axis_tready``
is low. ``corr_valid`` is low from the assertion. The line in flight, the
table, every register of the register file, STATUS, LINES, REJECTS and the
sector are reset, and the sector is unknown until the next ``frame_start``
(section 2.1). A stored ``frame_start`` is lost, and so is one that arrives
while ``rst_n`` is asserted. One that arrives on the third ``clk`` edge
after the release or later, during the table clear, is stored and applies to
the first line. One on the first two edges can be lost.

An access on the register port that has not been acknowledged when
``rst_n`` asserts is held: ``reg_ack`` stays low, and the access is
performed after the reset with the reset values of the registers. An
access whose ``reg_ack`` is already high completes its handshake normally.
An access whose acknowledge edge meets the assertion of ``rst_n`` either
completes normally, with the data that the core read before the reset, or
is held and performed after the reset. Whether a write performed before
the reset survives depends only on whether it is a register that the reset
clears, which all are.

5.2 Register port reset
-----------------------

``reg_rst_n`` asserts asynchronously and is released through two
``reg_clk`` stages. It drops ``reg_ack`` and ends the handshake. A write
whose request reached the core before the assertion is performed, and one
that had not is not. Either way the host must repeat every access that it
has not seen acknowledged. The core side returns to idle once it sees the
request fall, so no acknowledge remains pending. A request held high
across the release is served afterwards.

5.3 Minimum length and power-up
-------------------------------

Each reset must be held low for at least 160 ns, four ``reg_clk`` periods
and sixteen ``clk`` periods, with both clocks running. That covers the two
release stages of each domain and the two stages by which each side sees
the other side's reset. Both resets are asserted together at power-up.
The resets may be applied and released in any order.

6. Test
=======

``test_mode`` is 1 in every test mode. It bypasses the reset synchronizers,
so ``rst_n`` and ``reg_rst_n`` act directly. ``scan_en`` selects shift in
every scan flop and enables every clock gate. Scan chains 0 to ``N - 1``
are clocked by ``clk`` and chain ``N`` by ``reg_clk``, each with at most
1,200 flops. ``scan_out`` is 0 while ``scan_en`` is low.
