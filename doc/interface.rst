.. ==============================================================================
.. interface.rst: ports, registers and records of fanbeam
.. ==============================================================================

================================
fanbeam Interface Specification
================================

1. Overview
===========

``fanbeam`` takes detector rows from the acquisition buffer on its west edge,
returns one 64-bit record per radial line of each tile to the measurement
processor on its east edge, and is configured over a 32-bit AHB-Lite slave on
its north edge. Everything below is what is seen at the ports and registers.
The arithmetic that links inputs to records is given bit for bit in the
specification, section 3, and the reference model follows it.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``clk``        in   1      Core clock, 120 MHz
``rst_n``      in   1      Core reset, active low, asynchronous assertion
``hclk``       in   1      Fabric clock, 75 MHz, asynchronous to ``clk``
``hresetn``    in   1      Fabric reset, active low, synchronous to ``hclk``
``test_mode``  in   1      Bypasses reset synchronizers; 0 in operation
``scan_en``    in   1      Scan shift enable; opens clock gates; 0 in operation
``scan_in``    in   8      Scan chain inputs
``scan_out``   out  8      Scan chain outputs
=============  ===  =====  ==================================================

2.2 Projection input (west, ``clk``)
------------------------------------

A valid/ready stream. A transfer takes place on a rising edge of ``clk`` with
``proj_valid`` and ``proj_ready`` both high. ``proj_valid`` may fall without a
transfer.

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``proj_valid``     in   1      Sample valid
``proj_ready``     out  1      Sample accepted
``proj_sample``    in   16     Raw detector count, unsigned
``proj_channel``   in   9      Detector channel, 0 to 511
``proj_view``      in   10     View tag
=================  ===  =====  ==============================================

2.3 Window request (west, ``clk``)
----------------------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``win_valid``      out  1      Request valid; held with its fields until taken
``win_ready``      in   1      Request taken
``win_view``       out  10     View to replay
``win_first``      out  9      First channel
``win_count``      out  8      Number of channels, 1 to 159
=================  ===  =====  ==============================================

2.4 Result records (east, ``clk``)
----------------------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``res_valid``      out  1      Record valid; held with its data until taken
``res_ready``      in   1      Record taken
``res_data``       out  64     Record, section 5
=================  ===  =====  ==============================================

2.5 AHB-Lite slave (north, ``hclk``)
------------------------------------

=================  ===  =====  ==============================================
Port               Dir  Width  Description
=================  ===  =====  ==============================================
``ahb_hsel``       in   1      Slave select
``ahb_haddr``      in   16     Byte address
``ahb_htrans``     in   2      Transfer type
``ahb_hwrite``     in   1      Write
``ahb_hsize``      in   3      Transfer size; only 2 (word) is accepted
``ahb_hburst``     in   3      Burst type; ignored, every beat is decoded alone
``ahb_hprot``      in   4      Protection; ignored
``ahb_hwdata``     in   32     Write data
``ahb_hready``     in   1      Previous transfer complete on the bus
``ahb_hreadyout``  out  1      Slave ready
``ahb_hresp``      out  1      0 OKAY, 1 ERROR
``ahb_hrdata``     out  32     Read data
=================  ===  =====  ==============================================

3. Operation
============

3.1 Runs, tiles and views
-------------------------

The host writes the run configuration, the tables and the first tile's
geometry, sets ``COMMIT`` and then sets ``CTRL.ENABLE``. The block takes the
committed geometry as tile 0 and processes views 0 to ``NUM_VIEWS`` - 1 of it.
One view before each tile change it takes the next committed geometry, or
waits there until the host commits one. Clearing ``CTRL.ENABLE`` lets the
current tile finish and emit its records, and no further tile is taken. A next
tile already taken (``COMMIT`` cleared) also runs and sends its records.
Setting ``ENABLE`` again while ``BUSY`` is 1 continues the run, and the next
tile taken is tile 0. Tiles are numbered from 0 at the rising edge of
``CTRL.ENABLE``, modulo 256.

``STATUS.BUSY`` is 1 from the setting of ``CTRL.ENABLE`` until ``ENABLE`` is
clear, every view issued has completed and every record has been taken.

3.2 Window requests and samples
-------------------------------

For every view of every tile the block sends one window request, one view
ahead of the view's backprojection, unless the tile's window on that view is
empty (specification, section 3.5), in which case no request is sent and the
view contributes zero. ``win_count`` is never 0. The acquisition buffer must
answer a request with exactly ``win_count`` samples of view ``win_view``, in
channel order from ``win_first``, on the projection input.

While a request is outstanding, a sample is accepted when ``proj_view`` equals
the request's view and ``proj_channel`` equals the next expected channel. A
sample with the right view and a wrong channel is dropped and counted in
``TAG_ERRORS``; the request stays outstanding. A sample with another view is
dropped and counted in ``STALE_SAMPLES``. With no request outstanding,
``proj_ready`` is high and every sample is dropped and counted in
``STALE_SAMPLES``. The request is complete when its last sample is accepted.
The block accepts at most one sample every two cycles. ``proj_ready`` is low
only in the cycle after an accepted sample and while the core domain is in
reset.

The acquisition buffer must drop its outstanding response when the block's
core reset asserts. A sample that carries the tags of a request issued after
the reset cannot be told from a stale one.

For the full rate at ``LANES`` = 2 the first sample of a request must arrive
within the acquisition budget of the specification, section 4.4, and the
samples must follow at the accepted rate. A later answer stalls the next view
and never corrupts data.

3.3 Records
-----------

After a tile's last view the block sends one record for each radial line,
lines 0 to 31 in order, while it backprojects the first view of the next
tile. Records wait in a four-entry buffer. A stalled ``res_ready`` makes the
next tile's first view pause at a radial-line boundary once the buffer is
full, so no line is overwritten before it is read. Records are never lost or
reordered.

4. Registers
============

4.1 Access rules
----------------

Every register is 32 bits at a word address. Only ``ahb_hsize`` = 2 with a
word-aligned address is accepted. The following accesses receive a two-cycle
ERROR response and have no effect: any other size or alignment, an unmapped
address, a write to a read-only register, a write to a configuration register
or table while ``STATUS.BUSY`` is 1, any channel-table access while
``STATUS.BUSY`` is 1, a write to a ``NEXT_*`` register while ``COMMIT`` is 1,
and every transfer while the core domain is in reset. The two rules on
``STATUS.BUSY`` take it as it stood one ``clk`` cycle before the transfer
reaches the core domain (specification, section 14.2). ``IDLE`` and ``BUSY``
transfers receive a zero-wait OKAY response. Other accesses cross into the
core domain and back, and take the wait states of the following table at the
nominal clocks and any phase between them. A synchronizer that resolves late
can add one more.

=====================================================================  =======================
Access                                                                 Wait states
=====================================================================  =======================
Register                                                               7 to 10
Channel table                                                          9 to 12
ERROR decided in the core domain                                       8 to 11, the last being
                                                                       the first ERROR cycle
ERROR for size, alignment or the core in reset                         1
First transfer after a fabric reset, to a register                     11 to 16
First transfer after a fabric reset, to the channel table              13 to 18
First transfer after a fabric reset, ERROR decided in the core domain  12 to 17
=====================================================================  =======================

A register access takes 7 or 8 wait states when at least two idle bus cycles
separate its address phase from the completion of the previous transfer to the
block, up to 9 after one idle cycle, and up to 10 when its address phase falls
in the cycle in which that transfer completes, because the fabric side waits
until that transfer's four-phase handshake has returned. The first-transfer
rows are for a transfer in the first ``hclk`` cycle after ``hresetn`` rises,
and a later first transfer takes no more. Their highest figures come with a
channel-table access in flight at a fabric reset of two cycles, since the
fabric side re-arms only after the core side has finished that access.

Access types: RW read and write, RO read only, W1S write 1 to set (0 has no
effect), W1P write 1 for a one-cycle pulse, reads 0.

4.2 Register map
----------------

The following table gives the map. Signed fields are two's complement. Unused
bits read 0 and ignore writes.

========  ===================  ======  ==========  ==============================================
Offset    Name                 Access  Reset       Fields
========  ===================  ======  ==========  ==============================================
0x0000    ``ID``               RO      0x46420100  Block identifier and version
0x0004    ``CTRL``             RW      0x0         [0] ENABLE, [1] CLEAR_COUNTS (W1P)
0x0008    ``STATUS``           RO      0x0         [0] BUSY, [1] COMMIT, [2] WAIT_GEOMETRY,
                                                    [3] WAIT_WINDOW, [15:8] tile and [25:16] view
                                                    of the latest view started
0x000C    ``COMMIT``           W1S     0x0         [0] next tile committed; cleared when taken
0x0010    ``NUM_VIEWS``        RW      0x1         [9:0] views per tile, 1 to 1023; 0 reads as
                                                    written and acts as 1
0x0014    ``SRC_DIST``         RW      0x0         [23:0] D, unsigned, length units
0x0018    ``DET_CENTER``       RW      0x0         [15:0] detector center, unsigned Q0.16 of 512
0x001C    ``DET_SCALE``        RW      0x0         [23:0] magnification F, signed
0x0020    ``COS0``             RW      0x0         [23:0] view 0 direction cosine, signed Q1.22
0x0024    ``SIN0``             RW      0x0         [23:0] view 0 direction sine, signed Q1.22
0x0028    ``COS_STEP``         RW      0x0         [23:0] rotation per view, cosine, signed Q1.22
0x002C    ``SIN_STEP``         RW      0x0         [23:0] rotation per view, sine, signed Q1.22
0x0030    ``STALE_SAMPLES``    RO      0x0         [15:0] saturating count
0x0034    ``TAG_ERRORS``       RO      0x0         [15:0] saturating count
0x0038    ``WINDOW_CLIPS``     RO      0x0         [15:0] saturating count of clipped windows
0x003C    ``RECORDS``          RO      0x0         [31:0] records taken on the result port,
                                                    wrapping
0x0040    ``NEXT_ORIGIN_X``    RW      0x0         [23:0] tile origin x, signed, length units
0x0044    ``NEXT_ORIGIN_Y``    RW      0x0         [23:0] tile origin y, signed
0x0048    ``NEXT_STEP_I_X``    RW      0x0         [23:0] radial pixel step a, x, signed
0x004C    ``NEXT_STEP_I_Y``    RW      0x0         [23:0] radial pixel step a, y, signed
0x0050    ``NEXT_STEP_J_X``    RW      0x0         [23:0] line step b, x, signed
0x0054    ``NEXT_STEP_J_Y``    RW      0x0         [23:0] line step b, y, signed
0x0080    ``FILTER[0..15]``    RW      0x0         [15:0] ramp filter coefficient h_k, signed;
                                                    h_k at 0x0080 + 4 k
0x0100    ``HARDEN[0..31]``    RW      0x0         [15:0] segment base, unsigned; [31:16] slope,
                                                    signed; segment s at 0x0100 + 4 s
0x1000    ``CHANNEL[0..511]``  RW      none        Two words per channel c at 0x1000 + 8 c:
                                                    low word [15:0] offset, [31:16] gain;
                                                    high word [15:0] weight, [31:16] spare,
                                                    stored and read back
========  ===================  ======  ==========  ==============================================

Signed 24-bit fields are sign-extended from bit 23 on reads. The channel table
is a memory without reset; its contents are undefined after power-up and kept
through both resets.

In ``STATUS``, WAIT_GEOMETRY is 1 while ``ENABLE`` is set and the block waits
for a committed geometry, at a run's start or a tile change. WAIT_WINDOW is 1
while the next view is ready and the current view has issued its slots, but
the next window is incomplete. The tile and view fields are 0 after a core
reset and are kept after a run until the next view starts.

``CTRL.CLEAR_COUNTS`` clears ``STALE_SAMPLES``, ``TAG_ERRORS``,
``WINDOW_CLIPS`` and ``RECORDS``. A count incremented in the same cycle as the
clear reads 0 afterwards.

4.3 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on one
address or resource.

=====================================  ==============================================
Case                                   Outcome
=====================================  ==============================================
Channel table from AHB and linearizer  Never meet: AHB access is refused with ERROR
                                       while ``STATUS.BUSY`` is 1, and the linearizer
                                       reads only while busy
Configuration write during a run       Refused with ERROR, configuration unchanged
``NEXT_*`` write and the tile change   A write while ``COMMIT`` is 1 is refused; after
                                       the block clears ``COMMIT`` the registers are
                                       free and the taken geometry is unaffected
``COMMIT`` write and the block taking  The block clears ``COMMIT`` in the cycle it takes
it in the same cycle                   the geometry; a write of 1 in that cycle sets it
                                       again and commits the same registers once more
``CTRL.ENABLE`` clear during a tile    The current tile completes, and a next tile
                                       already taken completes too. A committed next
                                       tile stays committed and is not taken
Bank port A, fitter and lanes          Never meet: the fitter reads only in cycles the
                                       lanes leave free (specification, section 4.3)
Bank write and read of one word        Never in one cycle; each pixel is updated once
                                       per view
Window halves, filter and lanes        The filter writes only the half that the lanes
                                       are not reading (specification, section 4.2)
Count increment and CLEAR_COUNTS       Clear wins
=====================================  ==============================================

5. Record format
================

Each record is one 64-bit word, described in the following table. Positions
are in pixels along the radial line in unsigned Q6.10.

==========  ============  ==================================================
Bits        Field         Description
==========  ============  ==================================================
[63:56]     tile          Tile number, modulo 256
[55:51]     line          Radial line j, 0 to 31
[50]        outer_found   Outer wall crossing found
[49]        inner_found   Inner wall crossing found
[48]        reserved      0
[47:32]     radius        Outer wall position, Q6.10; 0 if not found
[31:16]     thickness     Outer minus inner position, modulo 2^16; 0 unless
                          both were found
[15:0]      peak          Line maximum shifted right by 12, clamped to 0 to
                          65535
==========  ============  ==================================================

6. Resets
=========

6.1 Core reset ``rst_n``
------------------------

``rst_n`` asserts asynchronously and is released inside through a two-stage
synchronizer on ``clk``. Its minimum low time is the longest of 70 ns, eight
``clk`` cycles and five ``hclk`` cycles, so that the fabric side sees the
reset before the core leaves it. While the core domain is in reset,
``proj_ready``, ``win_valid`` and ``res_valid`` are low, and the AHB slave
answers every transfer with ERROR. A run in progress is abandoned, the
registers return to their reset values, and the image banks and window
memories keep undefined contents. The channel table keeps its contents.

The fabric side sees the core reset through a two-stage synchronizer, within
four ``hclk`` cycles of ``rst_n`` falling. An AHB transfer in flight when
``rst_n`` asserts completes with ERROR, unless the fabric side had already
taken the core's response before it saw the reset. Such a transfer completes
with OKAY: the core had finished it before the reset, so a read returns the
value from before the reset. A transfer that ends more than four ``hclk``
cycles after ``rst_n`` falls therefore always receives ERROR. A channel-table
write that receives ERROR may or may not have taken effect.

The core domain takes its first request in the cycle after its third ``clk``
edge after ``rst_n`` rises. The fabric side sees the core out of reset at the
second ``hclk`` edge after the core's third ``clk`` edge, 30 to 52 ns after
``rst_n`` rises at the nominal clocks. A transfer whose address phase is
sampled at or before that ``hclk`` edge receives ERROR, and a later one is
served. After the reset the core side takes no request that was raised before
it, and waits to see the request low first.

6.2 Fabric reset ``hresetn``
----------------------------

``hresetn`` is used directly by the slave, so the slave serves a transfer in
the first ``hclk`` cycle after ``hresetn`` rises. Its minimum low time is two
``hclk`` cycles. A fabric reset alone leaves a run in the core domain going:
the sequencer, lanes and result port carry on. An AHB transfer that had
reached the core domain when ``hresetn`` asserted completes there, and its
response is lost; one that had not is dropped. A transfer has reached the core
domain once the core side has taken its request, which it does only while it
sees the fabric side out of reset. After the reset the fabric side accepts a
transfer only once the core side reports that it is idle and has seen the
reset. The wait states of the first transfer after a fabric reset are given
in section 4.1.
