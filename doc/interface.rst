Emmental-CAF interface
======================

Emmental-CAF takes two channels of complex samples from the capture controller,
correlates them over a lag grid in 16 subbands and reports the eight strongest
delay and subband cells. Between dwells it asks the capture controller for the
next, narrower window. This note gives what is seen at the ports and in the
registers, fully enough to verify the block from. The numerical definition of
every result is in the plan (section "Datapath arithmetic"), and the names
``LANES`` and ``GRID_LAGS`` below come from the package ``caf_pkg``.

Ports of caf_top
----------------

All ports are active high unless the name ends in ``_n`` or ``n``.

============================ ===== ====== ====== ==============================================
Port                         Dir   Width  Clock  Use
============================ ===== ====== ====== ==============================================
``clk``                      in    1             core clock, 133.33 MHz
``rst_n``                    in    1      clk    core reset, asserted low
``s_axis_tvalid``            in    1      clk    sample pair valid
``s_axis_tdata``             in    48     clk    sample pair
``s_axis_tuser``             in    1      clk    first pair of a window
``req_valid``                out   1      clk    window request valid
``req_data``                 out   64     clk    window request
``req_ready``                in    1      clk    capture controller takes the request
``m_axis_tvalid``            out   1      clk    candidate beat valid
``m_axis_tdata``             out   64     clk    candidate beat
``m_axis_tlast``             out   1      clk    last of the eight beats
``m_axis_tready``            in    1      clk    sink takes the beat
``hclk``                     in    1             AHB-Lite clock, 50 MHz
``hresetn``                  in    1      hclk   AHB reset, asserted low
``hsel``                     in    1      hclk   AHB-Lite subordinate select
``haddr``                    in    12     hclk   byte address
``htrans``                   in    2      hclk   transfer type
``hwrite``                   in    1      hclk   write
``hsize``                    in    3      hclk   transfer size
``hwdata``                   in    32     hclk   write data
``hready``                   in    1      hclk   previous transfer complete
``hrdata``                   out   32     hclk   read data
``hreadyout``                out   1      hclk   transfer complete
``hresp``                    out   1      hclk   error response
``irq``                      out   1      hclk   interrupt, level
``scan_en``                  in    1             scan shift enable
``test_mode``                in    1             test mode
``scan_in``                  in    11            scan chain inputs
``scan_out``                 out   11            scan chain outputs
============================ ===== ====== ====== ==============================================

In functional use ``scan_en`` and ``test_mode`` are held low and ``scan_in``
is ignored.

Sample stream
-------------

The sample stream is AXI4-Stream without TREADY. A pair is taken on every
rising edge of ``clk`` at which ``s_axis_tvalid`` is high and ``rst_n`` is
high, and it is never refused. ``s_axis_tdata`` holds channel A in bits 23:0
and channel B in bits 47:24. Each channel holds I in its low 12 bits and Q in
its high 12 bits, both two's complement. Pairs must be at least 5 cycles apart
(26.67 MS/s at 133.33 MHz). Longer gaps are allowed and change no result.

A pair with ``s_axis_tuser`` high restarts the frame phase, so that it becomes
branch 0 of a new filter-bank frame. A partial frame before it is dropped.
Such a pair also starts the window that was last requested, if the block is
waiting for one, which it is from the first ``clk`` edge after the edge that
completed the request transfer (see "Window request"). At any other time it
only restarts the frame phase and, during the warm-up or dwell of a window,
restarts that window from its first warm-up segment.

Window request
--------------

The request link is a 64-bit valid/ready link. ``req_data`` is stable and
``req_valid`` stays high from the cycle it rises until the cycle in which
``req_ready`` is high, which completes the transfer.

====== =============== =========================================================
Bits   Field           Meaning
====== =============== =========================================================
63:40  ``bulk_delay``  delay of channel B against channel A, in pairs, signed
39:24  ``mask``        subbands searched, bit s for subband s
23:16  ``lag_start``   first lag of the grid, in subband samples
15:8   ``lag_stride``  distance between clusters, in subband samples
7:4    ``level``       zoom level of the window, 0 for the first
3:0    zero
====== =============== =========================================================

The capture controller delays channel B by ``bulk_delay`` pairs against
channel A and marks the first pair of the new window with ``s_axis_tuser``.
The request rises 2,288 cycles after the last pair of a dwell, for every
window (``req_valid`` is set on the 2,287th ``clk`` edge after the edge that
takes the last pair, so it is high in the 2,288th cycle after the cycle that
carries that pair): the path from the filter to the request register runs on
a fixed schedule (plan, Request latency), and the capture controller may
prefetch up to 2,600 cycles.

``req_ready`` is ignored while ``req_valid`` is low. Only one request is
outstanding at a time, because the next one follows the dwell of the window
that this one asks for, so the capture controller may hold ``req_ready`` low
for as long as it needs. Pairs are still taken meanwhile, and a pair with
``s_axis_tuser`` only restarts the frame phase. This holds also for such a pair
taken on the same edge as the transfer. The window starts with the first pair
with ``s_axis_tuser`` taken on a later edge.

Candidate stream
----------------

The candidate stream is AXI4-Stream with back-pressure. Each search ends with
exactly eight beats, ranked from the strongest, with ``m_axis_tlast`` on the
eighth. Data is stable and ``m_axis_tvalid`` high until ``m_axis_tready`` is
seen high.

====== =========== =============================================================
Bits   Field       Meaning
====== =========== =============================================================
63     ``valid``   the entry holds a cell; an invalid entry has all other bits 0
62:60  zero
59:56  ``subband`` global subband, 0 to 15
55:48  ``lag``     lag of the cell, in subband samples, in the final window
47:32  zero
31:0   ``power``   accumulated magnitude of the cell
====== =========== =============================================================

Entries are ranked by power, higher first. Equal powers are ranked by lower
subband, then lower lag. The lag counts against the bulk delay of the final
window, which the register ``RESULT_BULK`` gives.

``m_axis_tready`` is ignored while ``m_axis_tvalid`` is low, so the sink may
hold it at either level, also while the lists of a search land. The candidates
are sent only after the last window of a search, and the core takes no start
while a beat waits (``STATUS.busy`` stays high), so a new list cannot meet a
waiting stream.

AHB-Lite subordinate
--------------------

The subordinate answers every transfer with zero wait states and OKAY, with one
exception below. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high at a rising edge of ``hclk``. Only 32-bit accesses are
supported. A write with ``hsize`` other than 2 changes nothing, and a read of
an unmapped address returns 0. ``haddr[1:0]`` is ignored.

Transfers take effect in bus order. A write changes its register at the end of
its data phase, so the next transfer already sees the new value, and of two
writes to one register the later one wins. A read returns the register as it
stands in its data phase. A transfer whose address phase ends while
``hresetn`` is low is not taken.

The exception is a 32-bit write to ``CTRL`` of any value while the
clock-domain crossing is held in reset by ``rst_n`` (see "Resets"); a byte or
halfword write then gets OKAY and changes nothing. It is answered with the
two-cycle ERROR response, so ``hreadyout`` is low and ``hresp`` high in the
first data-phase cycle and both high in the second. The refused-start flag is
set with reason 8.

Registers
---------

======= ================ ====== ============================================================
Offset  Name             Access Fields
======= ================ ====== ============================================================
0x000   ``ID``           RO     [31:16] 0xCAF0, [15:8] version 1, [7:0] ``LANES``
0x004   ``CTRL``         WO     [0] start: writing 1 requests a search; reads 0
0x008   ``STATUS``       RO/W1C [0] busy, [1] start pending, [2] refused (W1C), [11:8] reason
0x00C   ``IRQ_STATUS``   W1C    [0] done
0x010   ``IRQ_ENABLE``   RW     [0] done
0x020   ``BULK_DELAY``   RW     [23:0] bulk delay of the first window, in pairs, signed
0x024   ``MASK``         RW     [15:0] subbands of the first window
0x028   ``GRID``         RW     [7:0] lag start, [15:8] lag stride
0x02C   ``DWELL``        RW     [10:0] dwell segments, [19:16] warm-up segments
0x030   ``LEVELS``       RW     [3:0] zoom levels of a search
0x034   ``REQUANT``      RW     [3:0] requantization shift
0x040   ``RESULT_BULK``  RO     [23:0] bulk delay of the final window of the last search
======= ================ ====== ============================================================

Every RW register resets to 0 on ``hresetn``, except ``LEVELS``, which resets
to 1, and ``DWELL``, which resets to dwell 1 and warm-up 7. ``STATUS.refused``
and ``STATUS.reason`` reset to 0. Unused bits read 0.
A read of ``RESULT_BULK`` returns the bulk delay of the final window of the
search that last raised done, and 0 after ``hresetn``. A completion that sets
``IRQ_STATUS.done`` loads ``RESULT_BULK`` in the same ``hclk`` cycle. If a
write of 1 to ``IRQ_STATUS.done`` has its data phase in that cycle, the
completion wins and done stays set.

``STATUS.busy`` is the core's busy level through a two-stage synchronizer.
It falls one to four ``hclk`` cycles before the completion of the search
reaches ``IRQ_STATUS.done`` and ``RESULT_BULK``, so software must wait for
done, not for busy, before it reads the result. ``STATUS.start pending`` is
high from an accepted start until the core takes it, and a read right behind
the ``CTRL`` write already shows it. ``STATUS.refused`` is set by a refused
start and cleared by writing 1 to bit 2. ``STATUS.reason`` holds the reason of
the last refused start:

====== ========================================================================
Reason Start refused because
====== ========================================================================
1      lag stride below ``LANES``
2      largest lag above 192
3      warm-up below ceil((largest lag + 3) / 32) segments
4      empty mask
5      dwell of 0 or above 1,024 segments
6      levels of 0 or above 8
7      a start is already pending
8      the crossing is held in reset by ``rst_n`` (ERROR response)
====== ========================================================================

The largest lag is ``lag_start + 15 * lag_stride + LANES - 1``. A write to
``CTRL`` while the crossing is held in reset always gives reason 8. Otherwise
the checks are made in the order of the table and the first that fails gives
the reason.

Search sequence
---------------

A write of 1 to ``CTRL.start`` that passes every check copies ``BULK_DELAY``,
``MASK``, ``GRID``, ``DWELL``, ``LEVELS`` and ``REQUANT`` into a holding
register and raises the start request to the core. The holding register is in
no reset and changes only on an accepted start, so writes to the parameter
registers after the start apply to the next search. A parameter write ahead of
the ``CTRL`` write in bus order counts for that start even when the two are
back to back, and one right behind it does not. Writes while a search runs or
while a start is pending reach neither of them. A start written while a search
runs stays pending until the core has finished that search and its completion
has been handed over.

The core then:

1. copies the holding register, sets busy and sends the request for level 0,
   with the registers' bulk delay, mask and grid: with the core idle,
   ``req_valid`` rises on the fifth ``clk`` edge after the ``hclk`` edge on
   which the AHB side raises the start's request (two cycles after the take).
   A start that is pending when the eighth candidate beat is taken is taken
   only once the completion has been handed over, and its level-0 request
   rises at most 25 ``clk`` edges after the edge that takes that beat, or 32
   if the synchronizers take their inputs one edge late;
2. waits for a pair with ``s_axis_tuser`` after the request has been taken;
3. runs the warm-up segments, which are not accumulated, and then the dwell
   segments (one segment is 32 subband samples, 2,560 cycles at the full rate);
4. after the last dwell segment, merges the eight strongest cells of the four
   partitions;
5. if this was not the last level, computes the next window, sends its request
   and continues at step 2;
6. after the last level, sends the eight candidates on ``m_axis``, clears busy
   and hands the completion and the final bulk delay over to the AHB side,
   which sets ``IRQ_STATUS.done`` and updates ``RESULT_BULK``. The first
   candidate beat rises 2,281 cycles after the last pair of the last dwell,
   counted like the request latency.

``irq`` is high while ``IRQ_STATUS.done`` and ``IRQ_ENABLE.done`` are both
set. A completion sets ``IRQ_STATUS.done`` only for a search whose start the
AHB side has seen taken since its last ``hresetn``.

Because a pending start is taken only after the hand-over, ``irq`` for the
finished search is up before the next search sends its first request. A start
written as a completion arrives is treated like any other start. Writing 0 to
``CTRL`` does nothing. There is no stop command, and only ``rst_n`` ends a
search early.

Next window
-----------

From the best entry of the merged list (subband g, lag L) the next window of a
search whose first window had grid ``lag_start0``, ``lag_stride0`` is:

========================= =====================================================
Field                     Value
========================= =====================================================
``lag_stride``            max(``LANES``, ``lag_stride`` >> 1)
span                      15 * ``lag_stride`` + ``LANES`` - 1 (new stride)
limit                     ``lag_start0`` + 15 * ``lag_stride0`` + ``LANES`` - 1 - span
centre start              L - 7 * ``lag_stride`` - (``LANES`` >> 1), signed (new stride)
``lag_start``             centre start clamped to 0 ... limit
``bulk_delay``            ``bulk_delay`` + 16 * (centre start - ``lag_start``),
                          wrapping modulo 2^24
``mask``                  OR of bit ``subband`` over the valid entries of the list
``level``                 ``level`` + 1
========================= =====================================================

The centre start puts the previous best lag on lane ``LANES`` >> 1 of
cluster 7. The largest lag of every later window stays within that of the
first, so the first window's warm-up check covers the whole search.

Resets
------

Both resets are asserted asynchronously and must be released synchronously to
their own clock. Neither passes through a synchronizer stage in its own domain,
so a transfer in the first cycle after a reset's release at the pin is taken.

``rst_n`` resets the whole core, so a running search is abandoned and no
candidates or completion follow. A completion that has not reached
``IRQ_STATUS.done`` when ``rst_n`` falls can be lost. The requests, candidates
and pairs held in the core are dropped, and ``req_valid`` and
``m_axis_tvalid`` are low from the assertion on. Pairs are not taken while ``rst_n`` is low. Through a two-stage
reset synchronizer in the ``hclk`` domain, ``rst_n`` also clears the AHB side
of the clock-domain crossing, which cancels a pending start. It leaves the
registers and ``IRQ_STATUS`` alone. A start write whose address phase falls
while that clear is applied gets the ERROR response.

The clear follows each edge of ``rst_n`` by two ``hclk`` edges, so the outcome
of a start near ``rst_n`` depends on the edge on which its address phase ends.
Edges are counted from the edge of ``rst_n``, edge 1 being the first ``hclk``
edge after it.

============================================== ======== =====================================
Address phase of the start ends on             Response Outcome
============================================== ======== =====================================
an edge before ``rst_n`` falls                 OKAY     cancelled, or abandoned if taken
edge 1 or 2 after the fall                     OKAY     cancelled, no flag and no search;
                                                        refused with reason 7 if a start is
                                                        pending
edge 3 after the fall to edge 2 after the rise ERROR    refused with reason 8
edge 3 after the rise or later                 OKAY     taken as usual
============================================== ======== =====================================

Either boundary of the ERROR span can move one edge later when the
synchronizer takes ``rst_n`` late. No start written before or during ``rst_n``
survives it, and one that is cancelled leaves ``STATUS`` idle with no refused
flag.

``hresetn`` resets the registers, ``IRQ_STATUS`` and the AHB side of the
crossing. Through a two-stage reset synchronizer in the ``clk`` domain it also
clears the core side of the crossing, so a start that the core has not yet
taken is cancelled. The AHB side raises a start's request on the second
``hclk`` edge after its address phase, and the core takes the start on the
third ``clk`` edge after that. The clear reaches the core side on the second
``clk`` edge after ``hresetn`` falls, and it also clears a take made on that
edge. A start is therefore taken when at least two ``clk`` edges fall between
its request edge and the fall of ``hresetn``, and cancelled with one or none.
Either boundary can move one edge when the request or the fall lands within a
flip-flop's setup and hold window of a ``clk`` edge. A search that the core has
already taken runs on with its own copy of the parameters and sends its
candidates, but raises no ``IRQ_STATUS.done``. A start written after
``hresetn`` waits until that search has ended. A start in the first cycle after
``hresetn`` is checked against the reset values, so it is refused with reason 1
(stride 0). The parameters must be written again before a start.
If ``hresetn`` is pulsed while ``rst_n`` is held low, it also resets the AHB
side's copy of ``rst_n``, so the clear comes back on the second ``hclk`` edge
after the release of ``hresetn``: a ``CTRL`` write whose address phase ends on
edge 1 or 2 gets OKAY and is checked against the reset values (reason 1), and
one from edge 3 on gets ERROR and reason 8, so no start is accepted in those
two cycles.

Both synchronizers assert and release their clear on an edge of the receiving
clock. In ``test_mode`` the release registers are bypassed and the
cross-domain clears are cut, so each reset acts directly on its own domain
alone and neither clears the other side of the crossing.

==================== ============================ ================================
Reset                Minimum length               Set by
==================== ============================ ================================
``rst_n``            4 ``hclk`` cycles (80 ns)    reset synchronizer into ``hclk``
``hresetn``          2 ``hclk`` cycles (40 ns)    reset synchronizer into ``clk``
==================== ============================ ================================

Each length is long enough for the receiving synchronizer to take the reset at
any phase of its clock, with one cycle to spare. Every pipeline register that
carries a valid or control bit is reset directly.
