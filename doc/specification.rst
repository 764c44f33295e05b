.. ==============================================================================
.. specification.rst: design specification of fanbeam
.. ==============================================================================

=============================
fanbeam Design Specification
=============================

1. Design
=========

``fanbeam`` reconstructs one 64 x 32 pixel tile of a tube wall from fan-beam
X-ray projections and reports the outer radius and wall thickness on each of
the tile's 32 radial lines. A profile linearizer corrects each detector
sample, a 31-tap ramp filter writes the filtered window into every lane's
window memory, and the backprojection lanes add each view's contribution into
four interleaved image banks. After a tile's last view the edge fitter finds
the wall on each radial line and sends one record per line. A sequencer steps
the views and tiles and asks the acquisition buffer for only the detector
window that the tile subtends.

The block is one flat hardened level in IHP SG13G2 on the approved cell list,
at 120 MHz for the core clock ``clk`` and 75 MHz for the fabric clock
``hclk``, with seven SRAM macros. Ports, registers and records are given in
the interface specification. This document gives the arithmetic bit for bit,
the units and their pipelines, the memories, clocking and resets, and the
floorplan, power grid and test structures.

2. Parameters and sizes
=======================

The following table gives the fixed sizes.

=========================  =========  ==========================================
Quantity                   Value      Note
=========================  =========  ==========================================
``LANES``                  2          Top-level parameter, 2 or 3 accepted
Detector channels          512        Channel 0 to 511
Tile                       64 x 32    i radial (0 to 63), j line (0 to 31)
Window                     128 words  At most, per view
Window request             159        Samples at most: 128 + 1 + 2 x 15
Filter taps                31         Even-symmetric, 16 coefficients
Beam-hardening segments    32         Base and slope each
Views per tile             1 to 1023  ``NUM_VIEWS``
Cycles per view            1,024      At 2 lanes: 2,048 pixels / 2
=========================  =========  ==========================================

3. Arithmetic
=============

All quantities are integers. ``>>`` is an arithmetic shift right (floor
division by a power of two), ``s32(x)`` wraps x to 32-bit two's complement,
``sat16(x)`` clamps to -32768 to 32767, and ``clamp(x, lo, hi)`` limits x to
the closed range. The reference model implements exactly these formulas.

3.1 Linearizer
--------------

For a sample ``s`` on channel ``c`` the channel table gives ``offset``,
``gain`` and ``weight``, each unsigned 16 bits.

1. Dark offset: ``d = max(s - offset, 1)``.
2. Gain: ``x = d * gain`` (32 bits unsigned); if ``x = 0`` then ``x = 1``.
   The host scales ``gain`` so that an open beam gives x near 2^30.
3. Logarithm: ``e`` is the position of the leading one of x (0 to 31).
   ``f = (x << (31 - e)) & 0x7FFFFFFF`` keeps the 31 bits below it; ``k =
   f >> 25`` (6 bits) and ``r = (f >> 15) & 0x3FF`` (10 bits). With the table
   ``LOG[k] = round(65536 * log2(1 + k / 64))`` for k = 0 to 64,
   ``l = LOG[k] + (((LOG[k+1] - LOG[k]) * r) >> 10)``.
   The attenuation in base-2 units, Q5.16, is
   ``a = clamp(30 * 65536 - (e * 65536 + l), 0, 30 * 65536)``.
4. Beam hardening: ``seg = a >> 16`` (0 to 30), ``frac = a & 0xFFFF``,
   ``b = clamp(base[seg] + ((slope[seg] * frac) >> 16), 0, 65535)``, with
   ``base`` unsigned and ``slope`` signed from ``HARDEN[seg]``.
5. Cosine weight: ``p = (b * weight) >> 17``, 0 to 32767.

The linearizer passes ``p`` as a signed 16-bit sample to the filter.

3.2 Ramp filter
---------------

Let ``x[n]`` be the linearized sample of channel n, with ``x[n] = 0`` for n
below 0 or above 511. With coefficients ``h[0..15]`` from ``FILTER``,

    ``acc[n] = h[0] * x[n] + sum over k = 1..15 of h[k] * (x[n-k] + x[n+k])``

    ``y[n] = sat16(acc[n] >> 15)``

For a window of ``W`` words starting at channel ``w0`` the filter writes word
``m`` (0 to W - 1) as ``{y[w0+m], sat16(y[w0+m+1] - y[w0+m])}``, the sample
in bits [31:16] and the slope in bits [15:0], at address ``128 h + m`` of
every lane's window memory, h being the window half.

3.3 View direction and pixel coefficients
-----------------------------------------

The view direction ``(cv, sv)`` is signed Q1.22 in 24 bits. For view 0 of
every tile ``(cv, sv) = (COS0, SIN0)``, and for view v + 1

    ``cv' = wrap24((cv * COS_STEP - sv * SIN_STEP + 2^21) >> 22)``

    ``sv' = wrap24((sv * COS_STEP + cv * SIN_STEP + 2^21) >> 22)``

where ``wrap24`` wraps to 24-bit two's complement. Pixel (i, j) of a tile lies
at ``o + i a + j b`` with ``o``, ``a`` and ``b`` from the tile's committed
geometry. With

    ``ru(x, y) = (x * cv + y * sv) >> 22``

    ``rv(x, y) = (y * cv - x * sv) >> 22``

the sequencer computes, for each view,

======  ===============================================================
Name    Value
======  ===============================================================
U0      ``s32(D - ru(ox, oy))``
dUi     ``s32(-ru(ax, ay))``
dUj     ``s32(-ru(bx, by))``
V0      ``rv(ox, oy)``, dVi ``rv(ax, ay)``, dVj ``rv(bx, by)``
N0      ``s32((U0 * CEN + V0 * F) >> 16)``
dNi     ``s32((dUi * CEN + dVi * F) >> 16)``
dNj     ``s32((dUj * CEN + dVj * F) >> 16)``
======  ===============================================================

with D = ``SRC_DIST``, CEN = ``DET_CENTER`` (unsigned) and F = ``DET_SCALE``
(signed). For pixel (i, j), ``U = s32(U0 + i dUi + j dUj)`` and ``N = s32(N0
+ i dNi + j dNj)``. U is the distance from the source along the central ray,
and 512 N / U is the detector coordinate in channels. The host chooses the
length unit so that U lies in [2^23, 2^24) over the tile.

3.4 Lane arithmetic
-------------------

For each pixel:

1. Range: the pixel is valid only if ``2^23 <= U < 2^24`` and ``0 <= N <
   2^24``.
2. Seed: ``S = SEED[(U >> 14) & 0x1FF]`` with
   ``SEED[t] = round(2^34 / (2^23 + 2^14 t + 2^13))`` (12 bits).
3. Newton step: ``E = 2^35 - U * S``, ``Y = (S * (E >> 11)) >> 10``.
   Y approximates 2^47 / U, between 2^23 and 2^24.
4. Coordinate: ``c = (N * Y) >> 30``, channels in unsigned Q9.8. The pixel is
   valid only if ``c < 2^17``.
5. Weight: ``w = (Y * Y) >> 32``, about 2^14 / (U / 2^24)^2.
6. Window word: ``m = (c >> 8) - w0``, ``t = c & 0xFF``. The pixel is valid
   only if ``0 <= m < W``.
7. Interpolation: from the window word ``{v, g}``, ``val = v + ((g * t) >> 8)``.
8. Contribution: ``q = (val * w) >> 14`` if the pixel is valid, else 0.

The relative error of Y against 2^47 / U is below 2^-17, so c is within one
Q9.8 step of ``floor(N 2^17 / U)`` for every valid pixel.

3.5 Window
----------

The sequencer computes the window of a view from the tile's four corner
pixels (0, 0), (63, 0), (0, 31) and (63, 31). A corner whose U is outside
[2^23, 2^24) is ignored. For the others the exact coordinate is
``cc = min(floor(N * 2^17 / U), 2^17)`` for N >= 0 and -512 for N below 0,
so that a tile wholly below channel 0 gives an empty window. With ``cmin`` and ``cmax`` the least and greatest over the corners
used:

1. ``w0 = max((cmin >> 8) - 1, 0)`` and ``w1 = min((cmax >> 8) + 1, 510)``.
   The margin of one word on each side covers the lane's coordinate error of
   section 3.4.
2. If ``w1 - w0 > 127`` then ``w1 = w0 + 127`` and ``WINDOW_CLIPS``
   increments. Pixels beyond it contribute 0.
3. If no corner is used or ``w0 > w1`` the window is empty: W = 0, no request
   is sent and every pixel of the view contributes 0.
4. Otherwise ``W = w1 - w0 + 1``, and the request is ``first = max(w0 - 15,
   0)``, ``last = min(w1 + 16, 511)``, ``count = last - first + 1``.

Because 512 N / U is a projective function of the pixel position, its extreme
values over the tile are taken at the corners.

3.6 Image banks
---------------

Pixel (i, j) lives in bank ``i mod 4`` at word ``16 j + (i >> 2)``. In a
tile's first view the bank word is written with ``s32(q)``; in later views it
becomes ``s32(old + q)``. The banks hold 32-bit two's complement sums.

3.7 Edge fitter
---------------

For radial line j let ``a[i]`` be the final sum of pixel (i, j) after the
tile's last view and ``M`` the greatest of them. The threshold is
``T = M >> 1``. If ``M <= 0`` nothing is found. Otherwise

- inner: the least i in 0 to 62 with ``a[i] < T <= a[i+1]``, at
  ``inner = 1024 i + floor(1024 (T - a[i]) / (a[i+1] - a[i]))``;
- outer: the greatest i in 0 to 62 with ``a[i] >= T > a[i+1]``, at
  ``outer = 1024 i + floor(1024 (a[i] - T) / (a[i] - a[i+1]))``.

Differences are taken on 33 bits. The record (interface specification,
section 5) carries radius = outer, thickness = (outer - inner) mod 2^16 and
peak = ``clamp(M >> 12, 0, 65535)``.

4. Units
========

The following table lists the units in data-flow order. Each is one module
in one file.

===================  ======================================================
Module               Function
===================  ======================================================
``fanbeam``          Top level, parameter ``LANES``
``ahb_slave``        AHB-Lite protocol, wait states and ERROR responses
``reg_bridge``       Register transfer crossing between ``hclk`` and ``clk``
``control_regs``     Registers, counters, tables, channel-table access
``sequencer``        Views, tiles, coefficients, windows, requests, gating
``linearizer``       Tag check, offset, gain, logarithm, hardening, weight
``log_table``        LOG ROM of section 3.1
``ramp_filter``      31-tap filter, window words to every lane
``bp_lane``          One backprojection lane, section 3.4
``seed_table``       SEED ROM of section 3.4
``bank_crossbar``    Lane updates to banks, line maxima
``bank_port``        One bank: read, add, write; fitter reads
``edge_fitter``      Crossings, fractions, record buffer
``sram_channel``     Wrapper, RM_IHPSG13_1P_512x64_c2_bm_bist
``sram_window``      Wrapper, RM_IHPSG13_2P_256x32_c2_bm_bist
``sram_bank``        Wrapper, RM_IHPSG13_2P_512x32_c2_bm_bist
``clock_gate``       Wrapper, sg13g2_slgcp_1
``sync_2ff``         Two-stage synchronizer
``reset_sync``       Reset synchronizer with test bypass
===================  ======================================================

4.1 Memory wrappers
-------------------

Each wrapper ties the BIST inputs inactive, ties ``A_DLY`` and ``B_DLY`` to
1 and byte masks to all ones unless the user drives them. Its inputs must be
driven straight from the user's flip-flops, the pin registers. The macro
takes them on the next rising edge, and the wrapper's own output register
captures the read data on the edge after that. A read whose pin registers
load on edge n gives data at the wrapper output after edge n + 2, and a write
whose pin registers load on edge n lands on edge n + 1. Enables are active
high (``*_MEN``, ``*_WEN``, ``*_REN``).

4.2 Sequencer
-------------

The sequencer runs tiles while ``CTRL.ENABLE`` is set. For each view it
computes the coefficients of section 3.3 on one shared pipelined multiplier,
the corner coordinates with two serial dividers of two corners each, and the window of section
3.5. It sends the request for view v + 1 once view v has started and the
lanes have finished reading the window of view v - 1, and it tells the
linearizer and filter which half, words and samples to expect.

View v starts when its window half is complete and its coefficients are
ready, at the earliest in the cycle in which the last pixel slot of view
v - 1 is issued. Its first slot follows in the next cycle, so at the full
rate views follow back to back, 2,048 / ``LANES`` cycles each, tile changes
included. At the start the lanes
latch the coefficients and the window (w0, W, half), and the flags
``first_view`` (v = 0) and ``last_view`` (v = ``NUM_VIEWS`` - 1). A view then
issues 2,048 / ``LANES`` pixel slots, one a cycle: slot n gives lane k pixel
``q = LANES n + k``, with i = q mod 64 and j = q / 64; the slot past pixel
2,047 carries no update. The window halves alternate from view to view, and
the filter only ever writes the half that no lane reads in the current view.

One view before a tile change the sequencer takes the committed geometry,
clears ``COMMIT`` and computes the next tile's view 0 from it. When the last
slot of a tile's last view has been issued it asks the edge fitter to start
on that tile. In the next tile's first view, slot n is issued only once the
fitter has granted every line that the slot touches (section 4.5). At the
full rate the first slot of that view issues together with the fitter's
start, in the cycle in which the fitter grants line 0.

From release 1.1 the window handshake is registered. ``win_valid`` is the
request flop gated by the registered handshake, so it falls in the cycle
after the handshake as before, and ``win_ready`` meets only the handshake
gate before a flop. The sequencer registers the handshake for the window
fill and the filter, and hands the handshake itself to the linearizer as
``req_start``, as in release 1.0; the linearizer registers it next to its
request registers (section 4.4). Both start in the cycle after the
handshake (section 10).

In release 1.2 ``win_valid`` is the request flop's own output again. The
flop clears on the handshake itself (``win_valid`` and ``win_ready``) rather
than on its registered copy, so ``win_valid`` still falls in the cycle after
the handshake, and every port behaves as in release 1.1, cycle for cycle.
The registered handshake still starts the fill, and the linearizer still
registers ``req_start`` (section 11).

4.3 Backprojection lanes and banks
----------------------------------

Each lane steps U and N by addition: starting from ``U0 + k dUi``, it adds
``LANES dUi`` per slot, and at a line change ``(LANES - 64) dUi + dUj``, all
modulo 2^32, which equals the direct formula of section 3.3 exactly. A view
may start in the cycle of the previous view's last slot, so each pipeline
stage keeps its own copy of the view values (window origin, words, half,
first and last view) and takes the new ones when the new view's first slot
reaches it. The
pipeline is fixed-latency and never stalls once a slot is issued. It reads
its own window memory through port B and sends the update (bank, word, line,
value, first_view, last_view) to the crossbar.

The crossbar routes each lane's update to its bank. The updates of one slot
always fall in distinct banks. Each ``bank_port`` reads the old sum through
port A, registers it at the macro pins, adds in one cycle, and writes through
port B. In a first view the read is skipped and the contribution is written.
In a last view the crossbar keeps a running maximum of each radial line as
its final sums pass and stores it in a 32-entry line-maximum table once the
line's last pixel is written.

The lanes use port A only for accumulate reads, so port A is free in a
tile's first view and whenever the lanes are idle. The edge fitter reads
through port A only then.

From the slot's issue to the write landing in the bank takes at most 20
cycles (LATENCY in section 4.6).

4.4 Linearizer and filter
-------------------------

The linearizer accepts at most one sample every two cycles and reads the
channel table once per accepted sample. From release 1.1 a request starts in
the cycle after its handshake, and the acquisition buffer may present the
first sample in that same cycle (interface specification, section 3.2). In
that cycle the tags are checked against the request as the sequencer holds
it (view, first channel and count), and the request registers are loaded
with the outcome, so such a sample is accepted as in release 1.0. Both tag
checks and both next values (channel and count) are formed side by side, so
that the registered start only selects among them. The start register is
the linearizer's own, loaded from ``req_start`` (the handshake), so that its
40-odd loads lie next to it. Each candidate is a
kept net and each select an and-or term, since the synthesis otherwise
shares one comparator and one incrementer behind the select, which placed
the start ahead of the compare and the carry chain (section 10.2). The filter keeps a 31-sample shift
register, makes one output every two cycles with eight multipliers, and
writes each word once its slope is known.

The acquisition budget follows from the view time. At 2 lanes a view lasts
1,024 cycles. The request for view v + 1 leaves about ``Tc`` cycles after
view v starts (the coefficient and window computation), and the filter
needs 2 x 159 = 318 cycles plus its pipeline once samples flow. The budget
for the first sample is therefore 2,048 / L - 318 - Tc - (pipeline), which
is given with the measured Tc in section 9.

4.5 Edge fitter
---------------

When the sequencer asks, the fitter waits until port A is free of the last
view's accumulate reads, then reads lines 0 to 31 in order, 16 cycles a line,
four pixels a cycle (word 16 j + m of all four banks gives pixels 4 m to
4 m + 3). It takes the line maximum from the crossbar's table, tracks the
crossings in the same pass, and computes the two fractions with serial
dividers. Records go into a four-entry buffer.

The fitter grants line j to the sequencer once it has room for the line's
record and will start reading it within a fixed number of cycles, short
enough that each pixel is read before the next tile's first view writes it.
A granted line is read without stalling. So a stalled result port pauses the
lanes at a line boundary and never corrupts a record, and at the full rate a
tile change costs no cycles.

4.6 Pipeline latency
--------------------

The 20-cycle limit runs from a slot's issue to its bank write landing. The
stage table and the measured figure are given with the RTL in section 9.

5. Clocking and resets
======================

``clk`` serves everything but the AHB slave and the fabric half of the
bridge, which run on ``hclk``. The clocks are asynchronous. The only crossing
is the register bridge: the transfer is held in ``hclk`` registers without
reset, and a four-phase request and acknowledge pair passes it to the core
domain and back, each through a two-stage synchronizer. The core's reset
state reaches the fabric side, and the fabric's reset state the core side,
through synchronizers without a reset of their own, so each is valid in the
first cycle after the other domain's reset ends.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) sit on the
configuration registers, each lane, the filter and the fitter. They open on
``scan_en``.

The resets and their minimum lengths are given in the interface
specification, section 6.

6. Memories
===========

The following table lists the macros.

=============  ======================================  =======  =============
Memory         Macro                                   Count    Size (um)
=============  ======================================  =======  =============
Channel table  RM_IHPSG13_1P_512x64_c2_bm_bist         1        784.5 x 191.3
Window         RM_IHPSG13_2P_256x32_c2_bm_bist         LANES    702.8 x 137.0
Image bank     RM_IHPSG13_2P_512x32_c2_bm_bist         4        685.5 x 219.8
=============  ======================================  =======  =============

7. Floorplan, power grid and test
=================================

7.1 Outline
-----------

The core area is the standard-cell area plus the macro area of the
synthesized netlist, without the mapper's buffers, divided by the starting
utilization of 52%. Scan, the clock tree and repair raise the figure in the
final database, and both figures are reported. The outline is 1.5 times as
wide as it is tall, with a margin of about 15 um between core and die for the
pins.

7.2 Columns
-----------

The core is split into three columns, derived from the macros and their
keep-outs of 20 um beside them and 40 um across their pin edges. The west
column holds window 0 at the south-west corner (MX, pins up), the channel
table in the middle (R0, pins down) and window 1 at the north-west corner
(R0, pins down). The east column holds banks 0 to 3 from south to north, in
MX, R0, MX and R0, so that banks 0 and 1 face channel A and banks 2 and 3
face channel B. The middle column holds the lane arithmetic, the sequencer
and the edge fitter. All kit SRAMs have their pins on the bottom edge.

7.3 Pins
--------

The ``proj_`` and ``win_`` pins are on the west edge on Metal3, the ``res_``
pins on the east edge on Metal3, the ``ahb_`` pins with ``hclk`` and
``hresetn`` on the north edge on Metal2, and ``clk``, ``rst_n``, the test pins
and the scan pins in the middle third of the south edge on Metal2.

7.4 Power grid
--------------

Metal1 rails follow the rows. Horizontal Metal5 straps run between rails
across the core and at a finer pitch across each SRAM, where they cross the
macro's vertical Metal4 supply pins. Vertical TopMetal1 straps are the
block's supply pins. ``VDDARRAY`` joins ``VDD``. TopMetal2 carries nothing.
The grid has the following sizes.

==========  ========  =======  ===========================================
Layer       Width     Pitch    Shapes
==========  ========  =======  ===========================================
Metal1      0.44 um   3.78 um  rails along the rows, VDD and VSS alternating
Metal5      1.20 um   75.6 um  core straps, and 30.24 um over the SRAMs
TopMetal1   4.0 um    75.6 um  33 VDD and 32 VSS straps, 1,618 um long
==========  ========  =======  ===========================================

Each crossing of a rail with a TopMetal1 strap of its net holds a via
stack from Metal1 to TopMetal1, 4.0 x 0.44 um, with 10 cuts on each of Via1
to Via4 and 4 TopVia1 cuts. The grid has 4,716 stacks on VDD and 4,747 on
VSS.

The grid is sized from the workload power measured on the routed design,
74.15 mW at the typical corner (run 9), which is 61.8 mA at 1.2 V. The
chip's grid is assumed to feed each TopMetal1 strap only at the block's
north and south edges, as in the sign-off drop analysis. The following
table gives the current of each element and its share of the drop.

==================  ===============  ================  ==========  ===========
Element             Current, mean    Current, worst    DC limit    Drop
==================  ===============  ================  ==========  ===========
TopMetal1 strap     1.87 mA          1.35 mA per end   60 mA       2.0 mV mean
Metal1 rail         4.5 uA per gap   76 uA             0.44 mA     under 0.1 mV
Via stack           13 uA            66 uA             4 mA        0.1 mV
==================  ===============  ================  ==========  ===========

A strap fed at both ends with an even load drops I R / 8 at its middle. The
strap's resistance is 8.5 ohm (0.021 ohm per square, 405 squares), so the
mean strap drops 2.0 mV. The busiest strap, over the lane arithmetic,
carries 1.45 times the mean (1.35 mA leaves each end), which gives 2.9 mV
against the 2.82 mV measured on VDD (0.235%) and 2.71 mV on VSS. A Metal1
rail carries the cells of half a row on each side over the 75.6 um between
two stacks, about 4.5 uA at the mean density, and drops 13 uV over its 23
ohm. The TopMetal1 straps therefore give nearly all of the drop, and the
rails and via stacks well under a tenth of it. The worst currents are those
of the sign-off drop analysis.

The via stacks block about nine Metal2 and nine Metal4 tracks under each
TopMetal1 strap, which is 11% of the vertical tracks, and two Metal3 and
Metal5 tracks along 4 um of each rail crossing, about 2%. The Metal5
straps take a further 4% of the Metal5 tracks.

The sizes are kept. The drop is under a tenth of the 3% limit and every
element carries a few percent of its current limit, so narrower straps
would be allowed. Halving the TopMetal1 straps would double their drop to
about 0.5% and free about 5% of the Metal2 and Metal4 tracks, but the design
routes without overflow or violations at 59.4% utilization, so those tracks
are not needed. The 4 um straps leave room for the TopVia2 arrays of the
chip's grid, and most of the 3% for the chip's own grid when it feeds the
block only at its edges.

7.5 Scan
--------

Every flip-flop is a scan flip-flop, swapped in before the grid is built.
Eight chains are stitched by placement and balanced to within one flip-flop.
The ``hclk`` flip-flops lead one chain, behind a lockup latch
(``sg13g2_dllrq_1``), and no chain ends on a synchronizer's first stage. In
test mode the reset synchronizer is bypassed and the clock gates open on
``scan_en``.

7.6 Clock trees
---------------

Both trees are built by the flow's own script from ``sg13g2_buf_8`` and
``sg13g2_buf_4`` cells, with a fanout of at most 8, and are routed on Metal4
and Metal5 only. Every ``clk`` sink sees the same stages, listed in the
following table from the port down.

=====================  =========================================================
Stage                  Placement
=====================  =========================================================
Trunk                  from the south pin to the middle of the spine, at most
                       1,000 um a segment
Spine                  upright in the middle column, where no macro blocks
                       Metal4
Band                   one buffer on the spine for each band of 16 group roots
Side                   one buffer for the west and one for the east half of a
                       band, at the centre of its roots, fed along Metal5
Group root             a clock gate, or a buffer for ungated sinks, for at most
                       64 sinks
Group and leaf         one group buffer and leaf buffers of at most 8 sinks
=====================  =========================================================

Each SRAM clock pin has a leaf buffer of its own beside the pin, so that no
SRAM is clocked after the registers of its group. Early groups get
``sg13g2_buf_4`` pads between root and group buffer, first on placement
estimates and then once more on the first global route, since branches that
detour around the SRAM columns come out slower than their estimates. The
``hclk`` tree has the same group and leaf stages below a short trunk from the
north pins.

7.7 Timing closure after routing
--------------------------------

Repair at global route works on estimates, and long nets round the SRAM
columns come out slower once extracted. The routed database therefore goes
through three ECO rounds before the final database is written. Each round
reads the extraction of the round before, with capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one as in sign-off, and repairs slew,
capacitance, setup and hold. Only new and resized cells move, and only their
nets are routed again. A later round is needed because new and resized
cells are judged on estimates until they are routed. The extraction runs
in a stage of its own, since it drops the router's patches from the
database it reads.

The rounds aim at a setup slack of 0.10 ns at the slow corner and a hold
slack of 0.03 ns at the fast one, in the flow's own reading. A repaired net
is judged on its placement estimate until the next round extracts it. The
0.10 ns leaves room for such a net to lose some slack once routed, and what
it loses beyond that is repaired in the next round. The hold margin is
small, because a hold cell only adds delay and routing it rarely shortens
a path.

The flow's timing is pessimistic against sign-off's. Both use the same
extraction rules, scaling and SPEF, but the flow reads the kit's current
standard-cell Liberty, and sign-off the copy in the flow scripts' platform,
an earlier revision whose cells are about 1 to 2% faster. The flow also
reads the constraints before the parasitics, with both corners loaded, so
its port delays refer to another register near the mean clock arrival. The
run record of the clean run gives the comparison at the worst endpoints.

8. Verification
===============

The reference model implements section 3 and the record order of the
interface specification. It generates the bench's inputs and expected
outputs into tests/cases. The bench checks every record and window request
against them. RTL assertions check the 20-cycle latency, distinct banks per
slot, port-A sharing between fitter and lanes, the fitter's lead over a first
view's writes, the window halves and the geometry commit.

9. Measured figures
===================

9.1 First synthesis and lane count
----------------------------------

The following table compares the first synthesis at 2 lanes, without the
mapper's buffers, with the plan's estimates. Each unit includes its
submodules.

====================================  ========  ========
Unit                                  Estimate  Cells
====================================  ========  ========
``ahb_slave``, ``reg_bridge``            1,000       709
``control_regs``                         4,000     5,015
``sequencer``                            3,000     8,352
``linearizer``                           6,000     9,174
``ramp_filter``                          7,000    17,614
``bp_lane`` (each of 2)                  7,000    12,994
``bank_crossbar``, ``bank_port``         2,500     6,706
``edge_fitter``                          2,500     6,304
Total                                   38,000    79,870
====================================  ========  ========

The multipliers dominate. The kit has no adder cells, and the mapper spends
five to twelve cells on each full adder, against the plan's three. At 2 lanes
the block is already well over the requirements' 32,000 cells, so ``LANES``
stays at 2, and the planned size is corrected to the measured one. The
design is neither padded nor cut to reach a size.

9.2 Outline
-----------

The synthesized netlist holds 1,105,441 um2 of standard cells, without the
mapper's buffers, and 945,236 um2 of macros. At 52% this gives a core of 3,949,600 um2, or
2,441.28 x 1,617.84 um, and a die of 2,472.00 x 1,648.08 um. The columns are
15 to 820 um (west), 820 to 1,751 um (middle) and 1,751 to 2,457 um (east).

9.3 Latency
-----------

The following table gives the lane and bank pipeline, counted in clock
edges after the slot's issue cycle.

=====  ==============================================================
Edge   Work
=====  ==============================================================
0      U and N of the slot; seed lookup and range check
1      U times the seed
2      Y after the Newton step
3      N times Y and Y squared, in carry-save form
4      Final adds: window word, fraction and weight
5      Window pin registers
6, 7   Window read and the wrapper's output register
8      Interpolation; update address at the lane output
9      Bank read pin registers; value times weight
10     Contribution at the lane output
11     Routed value and old sum registered
12     Add, write pin registers
13     Write lands in the bank
=====  ==============================================================

A pixel update therefore takes 13 cycles, against the limit of 20.

9.4 Acquisition budget
----------------------

The request for view v + 1 leaves 48 cycles after view v starts. The
linearizer takes 17 cycles from an accepted sample to the filter, and the
filter finishes 6 cycles after its last sample, plus 2 for each zero channel
beyond channel 511. At 2 lanes the budget from the request to the first
sample is therefore 1,024 - 48 - 318 - 17 - 36, about 600 cycles, with the
samples following at one every two cycles.

9.5 RTL freeze
--------------

The RTL is frozen at the figures of the following table, measured on the
synthesized netlist of the frozen RTL. The outline is fixed with it. From
here on, an RTL change needs a reason from a report, a review or a failing
test.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Cells                           79,870 without the mapper's buffers (85,884
                                with them)
Standard-cell area              1,105,441 um2
Macro area                      945,236 um2 in 7 SRAMs
Utilization at the start        51.9% of the core
Core                            2,441.28 x 1,617.84 um
Die                             2,472.00 x 1,648.08 um, aspect 1.4999
==============================  ==============================================

10. Release 1.1
===============

10.1 Reason
-----------

Release 1.0 is signed off on the flow scripts' platform copy of the
standard-cell Liberty (revision 0.1.3), while the flow, the cell list and
the timing models use the installed kit's views (revision 0.1.4). Its worst
setup endpoints were the window handshake's (run 10, +0.099 ns at the slow
corner), because ``win_ready`` reached the window fill, the ramp filter's
counters and the linearizer's request registers through the sequencer's
unregistered ``fill_start`` and ``req_start``. With the kit's views the same
layout reads -0.001 ns there (run 12), so the timing models showed the
acquisition buffer's 3.3 ns budget failing at chip level.

Release 1.1 registers the handshake (sections 4.2 and 4.4) and is signed off
on the kit's views at every corner. Its own target keeps 1.0 ns of setup
slack at ``win_ready`` at the slow corner, so its sign-off times that port
with 4.3 ns of input delay. Throughput (1,024 cycles a view), pixel latency
(13 cycles) and the acquisition budget of section 9.4 are unchanged, since
the first sample is still accepted in the cycle after the handshake.

10.2 Method
-----------

The chip already holds release 1.0's abstract and clock insertion figures,
so the change is an ECO on 1.0's final database, which the release flow
rebuilds exactly. The RTL change and the bench change are patches, applied
to a copy of the sources. The patched RTL is synthesized with the release's
settings, and the patch stage compares every register input and output port
of each module whose netlist changed, on random vectors over the module's
boundary in which buses often agree, and takes every bit of a register
whose bits differ. Only the endpoints that differ (the
linearizer's tag check and request registers, and the sequencer's request,
handshake and start outputs) get their fan-in cones from the new synthesis.
The released cells that no longer drive anything are removed. The
equivalence check of sign-off then proves the whole layout against the new
synthesis.

Each patch cell, the new flops included, is first placed at the centre of
its placed neighbours, in passes. A new flop then joins the clk leaf of
fewer than eight sinks, with no clock gate between it and the clock pin,
whose arrival lies within 0.05 ns of the domain's mean and which is
nearest to the flop's place, and the shortest scan chain
after its nearest flop there, so the chains stay balanced to one flop. The
patch cells are legalized with every released cell locked, the spare groups
go on the sites that remain free, and the touched nets are routed again
incrementally. Two timing rounds follow on extracted parasitics. They
repair slew, capacitance, fanout, setup and hold (0.03 ns margin) with
every released cell held except those on the patch's nets, which repair
may resize (buffering before a held load is refused). A resized released
cell no longer fits its site and is legalized with the patch's cells; the
frozen table lists it as moved.

The patch's nets are routed among release 1.0's wires. The tag check's
registers sit in the channel between the control registers' SRAM and the
cells below it, whose sites and tracks release 1.0 fills, so the patch's
cells land up to 270 um east of them and their nets detour: on run 14's
first round a 4-pin net of 89 um span was routed over 580 um, mostly on
Metal4 and Metal5. A repair that estimates each net it changes from
placement cannot see this. On run 13's final layout the patch nets'
extracted wire capacitance was 1.70 times the estimate in sum and up to 6
times on single nets, and the rounds saw +0.054 ns where extraction read
-2.093 ns. Each round therefore first sizes cells on the extracted
parasitics, which a resized cell keeps, and only then repairs the rest on
placement estimates with the signal wire scaled by 1.70. The second round
only sizes, since its buffering would build trees from global routes that
no longer reach the pins of the first round's buffers (RSZ-0074). Run 14's
rounds took the slow corner from -3.556 ns to +0.050 ns in the flow's
timing.

Run 13's worst path also passed 13 gates of the tag check and increment
after the registered start, because the synthesis had merged the two
checks and the two increments into one of each behind a select, and the
start register sat with the sequencer, 400 um and six buffers from its
loads. The patch now keeps each candidate as a net of its own, selects with
and-or terms, and lets the linearizer register the start itself (section
4.4), so that in its synthesis the start reaches the deepest register
through a select, the accept term and the register's input mux. A register
that release 1.0's flow removed as dead logic (the linearizer's output
channel count ``lin_channel``, which only an assertion of the filter reads)
stays out of the patch, after the
patch stage has traced that nothing live reads it in the patched netlist.

10.3 Spare cells
----------------

Groups of spare cells are placed across the core, so that a later fix can
be made by a change to Metal1 to Metal5 alone. A group is one tie cell
(``sg13g2_tielo``) and four logic cells whose inputs are all tied to it and
whose outputs are left open. Every spare instance is named
``spare_g<index>_<function>``, is dont_touch and FIRM, and sits on free
sites of its row, in the row's orientation. No existing cell is moved.

A patch is expected to need an inverted or gated enable, a missing term of
a decode, a mux select, or a hold or slew buffer. A tie cell may drive 8
inputs, the fanout limit, so each group holds exactly 8 inputs and the
functions are split over two kinds of group. Drive 2 is used for the
inverter of kind a and the buffer, which may drive several loads or a long
net, and drive 1 elsewhere. The two kinds are listed in the following
table, with the area of the group's tie cell included.

====  ==========================================  ======  ========  ========================================
Kind  Cells                                       Inputs  Area      Fixes
====  ==========================================  ======  ========  ========================================
a     ``sg13g2_inv_2``, ``sg13g2_nand2_1``,       8       38.1 um2  inverted or gated enable, decode term
      ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``                         (INV, NAND2, NOR2, AOI21)
b     ``sg13g2_inv_1``, ``sg13g2_buf_2``,         8       49.0 um2  mux select, hold or slew buffer, OAI21,
      ``sg13g2_mux2_1``, ``sg13g2_o21ai_1``                         XOR2 from the MUX2 and the inverter
====  ==========================================  ======  ========  ========================================

The reach of a patch sets the grid. A net on Metal2 to Metal5 has 2.07 ohm
and 0.173 fF per um in the platform's wire model, which is 0.194 fF per um
at the slow corner with the sign-off scaling of 1.12. A 140 um patch net
adds 27 fF and 4 ps of wire delay, so its load and not its resistance sets
the limit. Into that load the weakest spare output, ``sg13g2_o21ai_1``,
switches with 0.50 ns slew and 0.49 ns delay at the slow corner (0.2 ns
input slew), against 0.67 ns and 0.61 ns at 200 um. A patch net is
therefore held to 140 um on each side of a spare cell, so that its slew
stays at a fifth of the kit's 2.51 ns transition limit.

The two kinds alternate like a chessboard on a square grid of pitch p, so
that a group of each kind lies within p of any point, counted along x plus
y. This needs half the cells that groups of both kinds at every point
would need for the same reach. The cells of a group are placed within a
radius r of its grid point, so a patch net reaches a group within p + r.
With r = 40 um and p + r = 140 um, the pitch is 100 um.

The grid is centred on the core, 25 by 17 points. The 140 points inside a
macro or its keep-out are skipped, which leaves 285 groups (143 of kind a,
142 of kind b), that is 1,140 spare cells and 285 tie cells. With the
fillers removed, release 1.0's core has 1,268,365 um2 of free sites, and
the groups take 12,405 um2 of it (0.98%). Beside the keep-outs and in the
core's corners, 0.9% of the row length lies farther than 140 um from a
given spare function, at most 208 um.

No spare flip-flop is placed. A tied flip-flop would have to sit on a scan
chain and on a clock leaf of fewer than eight sinks to pass the scan shift
and clock fanout checks, and a metal-only patch that needs new state
instead takes over a register that the fix frees, or waits for a
base-layer revision.

11. Release 1.2
===============

11.1 Reason
-----------

In release 1.1 ``win_valid`` is the request flop gated by the registered
handshake. In the views of the release run of 1.1 (run 15) its
clock-to-output is 2.50 ns later than release 1.0's at the slow corner, and
its setup slack on the 3.3 ns output budget fell from +3.464 ns to +0.838
ns, so the acquisition buffer's input budget rests on a gate and a route
that release 1.0 did not have. The chip holds 1.1's base layers, so release
1.2 changes metal and via layers only.

Release 1.2 keeps at least 3.0 ns of setup slack at ``win_valid`` on its
3.3 ns budget at the slow corner, and 1.0 ns at ``win_ready`` with the 4.3
ns input delay of release 1.1. Its sign-off times ``win_valid`` with 6.3 ns
of output delay in the slow corner's session only, from a margin SDC that
reads the corner that sign-off names. A port entry in the sign-off
configuration would bind at the fast corner too, where the worst setup
slack would then differ from that of the hand-off constraints, which keep
the 3.3 ns budget.

11.2 Function
-------------

The RTL change is a patch after release 1.1's. The request flop drives
``win_valid`` and clears on the handshake, so its next state is the
window's non-empty flag in the request step, and otherwise its own value
while ``win_ready`` is low. Throughput (1,024 cycles a view), pixel latency
(13 cycles) and the acquisition budget of section 9.4 are those of release
1.1, and release 1.1's patched bench is 1.2's bench, unchanged. Its planted
fault is a request flop that still clears on the registered handshake, so
that ``win_valid`` stays high for one cycle after the handshake. The
bench's window-request monitor catches it, and so does the locked bench
of release 1.0 (``make metal-fault-locked``).

11.3 Method
-----------

The start is release 1.1's final database, which ``make`` rebuilds and a
start check holds to the sha256 of run 15's build. A scripted stage finds
every cell by query (the request flop and the registered handshake by
register name, the port buffer from the port, the handshake gate from the
handshake flop's input, the released next-state gate from the request
flop's input) and makes explicit connection edits. Each new gate is a
spare cell of section 10.3, taken off its group's tie, from the unused
group of its kind nearest the cell that it serves.

The request flop of release 1.1 sits 805 um from the west edge, against
430 um for release 1.0's ``win_valid`` flop, and the handshake gate sits
460 um west of it. Wired as they stand, with the flop driving the port
buffer and the clear term taken from the handshake gate, the flow's timing
of the trial route gave ``win_valid`` +2.654 ns on its budget and
``win_ready`` +0.163 ns with its 4.3 ns input delay, both short of their
targets. The patch therefore drives both long routes from spare cells and
forms the clear term beside the flop:

========================  ====================  ====================================================
Spare cell                Kind, group           Function
========================  ====================  ====================================================
``sg13g2_inv_2``          a, 114                inverts the request beside the flop and drives the
                                                route to the west edge, the handshake gate and the
                                                hold term
``sg13g2_inv_2``          a, 106                restores the request for the port buffer of
                                                ``win_valid``
``sg13g2_buf_2``          b, 96                 takes the request flop's scan path to the next flop
                                                of its chain, 215 um east
``sg13g2_buf_2``          b, 88                 drives the buffered ``win_ready`` to the flop
``sg13g2_nor2_1``         a, 114                hold term: the request and not ``win_ready``, that
                                                is the request cleared by the handshake
``sg13g2_mux2_1``         b, 96                 next state: the request step's non-empty term in
                                                that step, else the hold term
========================  ====================  ====================================================

``win_ready`` thus reaches the handshake gate and the request flop's own
next-state gates before a flop. The OAI21 of group 96 is passed over,
since its output pin lies under another net's Metal2 wire, which a metal
patch must keep, and a trial route left a short on it. The released
next-state gate and the gates that formed 1.1's ``win_valid`` (five cells)
are freed and stay in place, with the last one's output open.

Only the changed nets are routed, in a scratch session read from the DEF
in which every other net, the clock nets included, is special wiring that
the router keeps. A net that only loses a pin keeps its wiring less the
branch to that pin. A net that gains a pin, a new net, and a spare group's
tie net, which runs over the pins that the patch takes, are routed whole,
and the new wiring is spliced into the start database. No cell is added,
removed, resized or moved, and a check holds every net that no edit names
to its pins and wiring of release 1.1, statement for statement
(``check-held-wires``). The removed branches and the new routes touch
Metal1 to Metal5 and Via1 to Via4, nine masks, and TopVia1, TopMetal1,
TopVia2 and TopMetal2 stay as they were.

The sign-off of run 16 reads +3.151 ns at ``win_valid`` on its 3.3 ns
budget and +1.132 ns at ``win_ready`` with its 4.3 ns input delay, at the
slow corner. Its equivalence check compares the layout with release 1.1's
synthesis in which the sequencer, the only module that the patch changes,
is taken from the synthesis of 1.2's RTL. The whole synthesis of 1.2's RTL
packs the ramp filter's merged memory words into other flops than 1.1's
did, so 281 of its registers differ from the layout's by name alone,
while the filter's RTL is unchanged.

12. Release 2.0
===============

12.1 Reason
-----------

Release 1.2 takes 75.27 mW at the bench's sustained workload (run 17).
Sign-off's per-instance power of that layout (run 18) puts 29.51 mW in
registers, nearly all of it clock-pin power, 16.43 mW in the clock tree,
15.34 mW in combinational cells and 13.59 mW in the SRAMs. The linearizer
(717 flops) and the sequencer (878 flops) have no clock gate and together
take 12.23 mW in registers and tree, and the 1,224 ``sg13g2_buf_8`` leaf
buffers take 10.39 mW. Release 2.0 is a new layout of 1.2's function on new
base layers that takes at most 67.7 mW, 10% below 1.2, with every other
requirement kept. It has its own outline, derived by the rule of section
7.1 from its own netlist, and its own locked limits, equal to the block's
but for the outline.

12.2 Measures
-------------

Each measure was built into the 2.0 flow and judged at placement or after
the clock tree with the workload's activity (run 19), and kept only with
a measured gain. The following table gives the outcome.

===================================  ================================  ===========  ========
Measure                              Judged                            Gain (mW)    Kept
===================================  ================================  ===========  ========
Clock gates, linearizer, sequencer   tree stage                        7.89         yes
Clock-tree leaves of sg13g2_buf_4    tree stage                        3.34         yes
Brent-Kung adder map with prefix     placement                         0.41         yes
adders in the RTL
Booth multipliers                    placement                         -0.16        no
Bank accesses of empty slots and     placement                         -1.26        no
operand isolation
Sizing after closure                 sign-off power                    not yet      open
===================================  ================================  ===========  ========

The lanes' and the sequencer's multipliers are written as radix-4 Booth
rows since release 1.0, so Booth encoding in synthesis reaches only the
filter's and the linearizer's 16 x 8 products, where it costs power and
area. The Brent-Kung map misses setup by up to 3.4 ns in four adders, which
2.0's RTL therefore writes as Kogge-Stone prefix adders (section 12.3). In
the sustained workload every pixel slot contributes, so skipping the bank
accesses of empty slots and holding the lanes' operands for them saves
nothing there and costs the logic that decides it. 2.0's RTL does not
carry that measure.

12.3 Function
-------------

2.0's RTL is release 1.0's with the patches of 1.1 and 1.2 and a power
patch. Every port behaves as in 1.2, cycle for cycle, so the locked bench
and 1.1's patched bench pass unchanged, at 1,024 cycles a view and a
13-cycle pixel update. The power patch adds the following clock gates,
each a ``clock_gate`` wrapper that ``scan_en`` opens.

=====================  ===============  ===========================================  ===========================================
Gate                   Unit             Registers                                    Enable
=====================  ===============  ===========================================  ===========================================
``u_pipeline_gate``    linearizer       the stages behind the tag check, about 685   the tag check active (request or start
                                        flops                                        register) or a sample in the pipeline
``u_geometry_gate``    sequencer        the tile geometry, 144 flops                 the geometry taken at a tile's start
``u_prepare_gate``     sequencer        the per-view arithmetic, multiplier,         a preparation starting or running
                                        dividers, window bounds and request
                                        fields, about 685 flops
``u_view_gate``        sequencer        the view registers, 29 flops                 the last slot of a view due, or the lanes
                                                                                     idle with the next view ready
=====================  ===============  ===========================================  ===========================================

Every enable comes from registers. No port reaches an enable, so the tag
check, the request registers and every register that follows a port within
the cycle stay on the free-running clock. Each gate has an assertion that
it is open in every cycle in which its registers load a value that is
used later. The planted fault of 2.0 closes the per-view gate one cycle
early, in the request step, so that the request registers never load. The
patched bench fails with it, and so does the locked bench.

The adders that the Brent-Kung map leaves too slow are ``prefix_adder``
instances: the serial dividers' subtractor (operand plus the inverted
divisor plus one), the filter's accumulator after a carry-save tree of its
17 rows, the final add of the sequencer's multiplier and the lanes' Newton
step. Each gives the same sum as the expression that it replaces.

12.4 Floorplan
--------------

The outline follows section 7.1 from 2.0's synthesized netlist: 1,096,950
um2 of standard cells without the mapper's buffers and 945,236 um2 of
macros give at 52% a core of 2,435.52 x 1,614.06 um and a die of 2,466.24
x 1,644.30 um (4,055,238 um2, aspect 1.4999), 0.5% below 1.2's. The pins
keep their edges and order, the macros their columns and orientations,
and the grid the widths and pitches of section 7.4, with 32 TopMetal1
straps on each net. The 45 registers wired straight to a ``proj_`` or
``win_`` port, the request flop of ``win_valid`` among them, are fixed in
the rows beside the west pins before placement. The spare groups of
section 10.3 are placed on free sites after the clock tree, before global
routing.

12.5 RTL freeze
---------------

2.0's RTL is frozen at the figures of the following tables, measured on
its synthesized netlist and at placement (runs 19 and 20). The outline
of section 12.4 is fixed with it. From here on, an RTL change of 2.0 needs
a reason from a report, a review or a failing test.

The following table gives the cells of each unit without the mapper's
buffers, against the synthesis of 1.2's RTL with 1.2's settings.

====================================  ========  ==========  ========  ==========
Unit                                  1.2       Area (um2)  2.0       Area (um2)
====================================  ========  ==========  ========  ==========
``bp_lane`` 0                         12,899    153,501     12,062    148,088
``bp_lane`` 1                         12,893    153,998     12,123    149,213
``ramp_filter``                       17,640    219,729     18,145    222,206
``linearizer``                        9,181     114,120     8,848     112,573
``sequencer``                         8,366     111,513     8,908     114,028
``bank_crossbar``, ``bank_port``      6,690     132,426     6,256     130,072
``edge_fitter``                       6,304     82,356      6,301     82,723
``control_regs``                      5,015     119,148     5,086     119,508
``ahb_slave``, ``reg_bridge``         709       14,057      709       14,057
Other                                 8         152         8         152
Total                                 79,705    1,105,708   78,446    1,096,950
====================================  ========  ==========  ========  ==========

The size bar of 96,000 cells (1.5 times the locked 64,000) holds with a
wide margin. Power at placement, with ideal clocks and the workload's
activity (run 19), falls from 52.40 mW for 1.2's RTL to 47.03 mW with the
gates and 46.62 mW with the adder map and prefix adders.

12.6 First full pass
--------------------

The first full pass of 2.0 (run 20) went through scan, the trees, routing,
three ECO rounds and sign-off in both modes at every corner. It takes
63.874 mW at the workload, against 75.274 mW for 1.2, and meets every own
check: insertion delay 2.545 ns and skew 0.435 ns on ``clk``, 0.747 ns and
0.025 ns on ``hclk``, hold cells 1.32% of the cell area and 59.84%
utilization in the final database. ``win_ready`` keeps +2.098 ns with its
4.3 ns input delay and ``win_valid`` +3.640 ns on its 3.3 ns budget at the
slow corner. It misses setup at the slow corner by 2.465 ns on 6
endpoints, where the ECO rounds' repair strung chains of rebuffer cells,
and the clock slew limit at the typical corner on 24 clock pins behind the
``sg13g2_buf_4`` leaves. The ECO rounds of 2.0 now repair without
buffering.

13. Release 1.3
===============

13.1 Reason
-----------

The channel table keeps its contents through a core reset (interface
specification, sections 4.2 and 6.1). Its macro samples ``A_MEN``,
``A_WEN`` and ``A_REN`` at the rising edge of ``A_CLK``, and its Liberty
checks them there: for a falling enable at the slow corner, about 0.45 to
0.53 ns of setup and 0.29 to 0.38 ns of hold at moderate slews. In release
1.2 the three enable registers cleared on the falling edge of ``rst_n``,
which may come at any point of the ``clk`` cycle. During a run the table is
read for every accepted sample, so the enables are high at about every
other edge, and about one core reset in twenty asserted during a run fell
inside that window and could cut an access. Neither the kit's simulation
model nor sign-off saw it, since ``rst_n`` is bounded only by a maximum
delay without a clock reference.

The shift mode held ``scan_en`` at 1 by case analysis, as the functional
mode holds it at 0, so no path from ``scan_en`` to a scan flop or a clock
gate was timed in either mode.

Release 1.3 mends both on 1.2's layout, in metal and via layers only.

13.2 Function
-------------

The RTL change is a patch after release 1.2's. The channel table's enable
registers have no reset. A core reset clears the linearizer's read request
and the bridge's transfer at once, so the enables load 0 at the first
``clk`` edge of the reset, and every change of a macro enable comes from a
register clocked by ``clk``, timed by sign-off against the macro's setup
and hold. The window and bank macros keep their asynchronously cleared
enables, since their contents are undefined after a core reset. Every port
behaves as in 1.2, cycle for cycle, and release 2.0's RTL carries the same
patch.

The bench's core reset run pulses ``rst_n`` for its minimum low time from
a random picosecond of a ``clk`` cycle, twelve times in the cycle in which
the linearizer reads the table for an accepted sample and sixteen times in
host writes to the table, and then reads the whole table back. A word whose
write was answered ERROR may hold its old or its new value, and every other
word must hold the value written. The channel table's simulation model in
the sign-off configuration fails a run when an enable changes other than
at a rising edge of its clock. The planted fault, the enable registers
cleared by ``rst_n`` again, fails the core reset and reset sweep runs.

13.3 Method
-----------

The start is release 1.2's final database, which ``make`` rebuilds and a
start check holds to its sha256. A scripted stage finds the three enable
registers by name and moves each one's reset pin from the core reset tree
to the nearest tie-high cell of the table's address and data registers,
which have no reset, as synthesis ties a register without reset. Only the
changed nets are routed, by release 1.2's scratch-session stage, and no
cell is added, removed, resized or moved.

In the shift mode only ``test_mode`` stays on case analysis, since it is
set before a test and held through it. ``scan_en`` is timed with the tester
budget of the scan inputs, 10 ns of the 50 ns cycle, counted like theirs
from the ``clk`` registers, on its paths to every scan flop and clock gate
of both domains. Counted from the ``hclk`` registers as well, it missed
hold by up to 0.068 ns on ten ``clk`` flops at the fast corner, since
``hclk`` arrives about 0.5 ns earlier than ``clk``.

13.4 Sign-off
-------------

The sign-off of run 21 passes in both modes at every corner, with the same
setup and hold slack as 1.2 in the functional mode (+0.053 ns at the slow
corner, +0.030 ns at the fast corner) and +0.423 ns of hold on the
``scan_en`` paths at the fast corner in the shift mode. Its equivalence
check compares the layout with 1.2's reference netlist in which
``control_regs``, the only module that the patch changes, is taken from the
synthesis of 1.3's RTL. The three reset pins move to two tie-high cells 23
to 57 um away, and four nets are routed again: the two tie nets and the two
core reset nets. The reset nets are routed whole rather than trimmed,
because one of them runs over the reset pin of ``pin_wen``'s register on
Metal2, and a trimmed route left three shorts there.


14. Release 1.4
===============

14.1 Reason
-----------

In release 1.3 the channel table's pin registers still loaded from the
bridge's request, the busy state and the linearizer's read request, which
the core reset clears at any point of the ``clk`` cycle. A core reset shortly
before the edge at which a host write reaches the pin registers could leave
the write enable and the address, data and mask registers settled on
different sides of it, so that the macro wrote a word at an address that no
transfer named or with a mixed value. The bridge's state register and
transfer registers, which both follow ``take_request``, had the same
hazard. Release 1.4 mends it on 1.3's layout, in metal and via layers only.

14.2 Function
-------------

The RTL change is a patch after release 1.3's, and release 2.0's RTL carries
it too. Every register whose output reaches a pin of the channel table loads
only from registers without an asynchronous clear or preset, and has none
itself, so a core reset changes the table's pins only at ``clk`` edges. The
following table lists the registers that change.

==================  ====================================================
Register            Reset in 1.4
==================  ====================================================
``core_state``      Synchronous: returns to RECOVER at the first ``clk``
                    edge of a core reset
``reg_valid``       None: loads ``take_request``, which is low in reset
``access_busy``     None: new, ``status_busy`` one cycle late, read by the
                    access rules in place of ``status_busy``
``chan_rd_en``      None: loads ``accept``, which is low in reset
``pin_ren``         Removed: ``A_REN`` is ``pin_men`` and not ``pin_wen``
==================  ====================================================

``A_REN`` equals 1.3's read enable, because the linearizer and the host never
access the table in the same cycle (assertion ``a_table_port_free``). A
table access that the bridge took before the first ``clk`` edge of a core
reset completes in the first cycle of the reset, and its transfer receives
ERROR. The access rules see a change of busy one
``clk`` cycle after STATUS does, so a transfer that reaches the core domain
in the cycle in which a run ends is refused as busy, where 1.3 served it. A
host that waits for STATUS to show the block idle, or that writes ENABLE, is
not affected, since successive transfers reach the core domain more than
one ``clk`` cycle apart. Every other behaviour at the ports is as in 1.3,
cycle for cycle.

A netlist check holds the rule: no register that drives a pin of the channel
table, and no register that it loads from through logic, has a clear or
preset pin driven by anything but a tie cell. The scan inputs are left out,
since ``scan_en`` is 0 in the functional mode. 1.3's netlist fails it with
29 registers of the control registers, sequencer, edge fitter, bridge and
linearizer, and 1.4's passes. The bench of 1.3, with its core reset run and
the channel table's simulation model, passes on 1.4's RTL, and the planted
fault of 1.3, the enable registers cleared by ``rst_n`` again, fails it.

14.3 Method
-----------

The start is release 1.3's final database, which ``make`` rebuilds and a
start check holds to its sha256. A scripted stage finds the registers and
gates by query and edits connections only, with gates from the spare groups
of release 1.1. The following table lists the edits.

=============================  ==========================================================
Register or pin                Edit
=============================  ==========================================================
``reg_valid``, ``chan_rd_en``  reset pin to the nearest tie-high cell with a free output
``core_state``, three bits     reset pin to a tie-high cell; D through a NAND2 and an
that reset to 0                inverter, with the core reset's leaf net as the second input
``core_state``, RECOVER        reset pin to a tie-high cell; D from a NAND2 of the inverted
                               next state and the reset leaf, so the register holds the
                               state itself, and its output takes the loads of the
                               inverter that restored it
``pin_ren``'s register         D from ``status_busy`` through two inverters, output to the
                               busy term of the access rules and to the accepting gate of
                               ``table_access``
``A_REN``                      from a NAND2 of the ``A_MEN`` net and the inverted ``A_WEN``
                               net, after their hold cells, through a drive-2 inverter;
                               the pin's antenna diode moves with it
=============================  ==========================================================

No cell is added, removed, resized or moved. The changed nets are routed by
release 1.2's scratch-session stage, nets that lose a pin are routed again
whole as in 1.3, and the output nets of freed cells lose their wiring. The
690 um route from ``status_busy`` ends on the first inverter, because on the
register's D pin alone its Metal3 broke the antenna ratio (349 against
200), and the drive-2 inverter keeps ``A_REN``'s slew within the macro's
0.595 ns, which a NOR2 missed (0.626 ns at the slow corner).

14.4 Sign-off
-------------

The sign-off of run 22 passes in both modes at every corner, with the same
setup and hold slack as 1.3 in the functional mode (+0.053 ns at the slow
corner, +0.030 ns at the fast corner). Its equivalence check compares the
layout with 1.3's reference netlist in which ``control_regs``,
``reg_bridge`` and ``linearizer``, the modules that the patch changes, are
taken from the synthesis of 1.4's RTL. The new reset path of ``core_state``,
from the reset synchronizer through the reset tree and the spare gates,
keeps +2.301 ns of setup at the slow corner, and ``A_REN``, now a gate
output, keeps +5.801 ns of setup and +0.365 ns of hold against ``A_CLK``.

15. Release 1.5
===============

15.1 Reason
-----------

In release 1.4 two registers without reset, ``access_busy`` and
``chan_rd_en``, sample logic that the core reset clears asynchronously, and
the pin registers of the channel table combine them: ``access_busy``
enables a host access through ``table_access``, and ``chan_rd_en`` selects
the address. Where the reset's clear reaches the two along paths of
different delay, they can take opposite sides of the first ``clk`` edge of a
reset. A host write sent while STATUS.BUSY is 1 and taken by the core at that
edge is then performed at the linearizer's address with the host's data.
Release 1.5 mends it on 1.4's layout, in metal and via layers only.

15.2 Function
-------------

The RTL change is a patch after release 1.4's, and release 2.0's RTL carries
it too. The write enable's register loads ``table_access && reg_write &&
!chan_rd_en``, so the register that selects the table's address also
decides whether a host write is performed. Outside a core reset the
linearizer and the host never access the table in the same cycle
(assertion ``a_table_port_free``), so the gate changes nothing there, and
every behaviour at the ports is as in 1.4, cycle for cycle. A host write cut
by a core reset lands whole, at its own address with its own data, or not
at all, and a read changes nothing.

A simulation of the RTL tests it. In a test copy of the RTL the linearizer
takes the core reset one ``clk`` edge after the rest of the core. The
harness fills the whole table and starts a run. While the linearizer reads
the table for each accepted sample, the harness sends a CHANNEL write and
drops ``rst_n`` at one of 20 positions around the edge at which the core
takes the write (four ``clk`` cycles with five phases each), twice over,
and five more times at that edge with no sample accepted. After each of the
45 resets it reads the whole table back. The run fails unless at least one
reset cut a write at its first edge during a table read. The following
table gives the outcome.

==========  ========  =============  ================================================
RTL         Targeted  Words changed  Outcome
==========  ========  =============  ================================================
1.4         10        10             the host's data in the linearizer's word
1.5         10        0              every word as expected
==========  ========  =============  ================================================

15.3 Method
-----------

The start is release 1.4's final database, which ``make`` rebuilds and a
start check holds to its sha256. A scripted stage finds the cells by query
and edits four connections: the spare MUX2 of the group nearest the write
enable's register takes the old next state on A0 and a buffered copy of
``chan_rd_en`` on S, keeps A1 on its group's tie-low cell, and drives the
register's D pin. No cell is added, removed, resized or moved. The changed
nets are routed by release 1.2's scratch-session stage, together with the
scan-enable net of every flop that they reach, since the held scan-enable
wire beside the write enable's D pin left a Metal2 spacing violation in a
trial route. ``chan_rd_en`` itself is not used, because its loads include
scan flops whose scan-enable wire, routed again, broke the antenna rule.

15.4 Sign-off
-------------

The sign-off of run 23 passes in both modes at every corner, with setup
slack of +0.052 ns at the slow corner and hold slack of +0.030 ns at the
fast corner in the functional mode, as in 1.4 within 0.001 ns. Its
equivalence check compares the layout with 1.4's reference netlist in which
``control_regs``, the module that the patch changes, is taken from the
synthesis of 1.5's RTL. The write enable's register keeps +3.28 ns of setup
at the slow corner and +0.50 ns of hold at the fast corner.
