Yakushimari-PEQ interface
=========================

This page describes everything that you can see at the ports and registers of
``peq``. It is written so that a testbench can be built from it alone. The
arithmetic of training and normalization is given in the plan (section
*Arithmetic*) and in the reference model ``model/peq_model.py``.

Ports
-----

================  ===  =====  ======  =================================================
Port              Dir  Width  Clock   Use
================  ===  =====  ======  =================================================
clk               in   1              Core clock, 125 MHz
rst_n             in   1              Core reset, active low, asynchronous assertion
hclk              in   1              Fabric clock, 100 MHz, asynchronous to clk
hresetn           in   1              Fabric reset, active low, released in step with hclk
scan_clk          in   1              Scan clock, 20 MHz
test_mode         in   1              Test mode (scan shift, scan capture)
scan_en           in   1              Scan enable
scan_in           in   24     scan    Chain inputs
scan_out          out  24     scan    Chain outputs (low in functional mode)
mbist_en          in   1      clk     Memory BIST request
mbist_done        out  1      clk     BIST finished
mbist_fail        out  1      clk     BIST found a fault (valid with mbist_done)
dm_valid          in   1      clk     Demodulator beat valid
dm_ready          out  1      clk     Engine accepts a beat
dm_data           in   32     clk     {ref_q, ref_i, rx_q, rx_i}, 8-bit two's complement each
dm_first          in   1      clk     First beat of a burst
dm_last           in   1      clk     Last beat of a burst
dm_chan           in   3      clk     Demodulator channel, taken from the first beat
dm_sid            in   9      clk     Service ID, taken from the first beat
rs_valid          out  1      clk     Result beat valid
rs_ready          in   1      clk     Receiver accepts a result beat
rs_data           out  64     clk     Result beat
rs_last           out  1      clk     Last beat of a result
ahb_sel           in   1      hclk    HSEL
ahb_addr          in   16     hclk    HADDR
ahb_trans         in   2      hclk    HTRANS
ahb_write         in   1      hclk    HWRITE
ahb_size          in   3      hclk    HSIZE
ahb_burst         in   3      hclk    HBURST (not used)
ahb_prot          in   4      hclk    HPROT (not used)
ahb_mastlock      in   1      hclk    HMASTLOCK (not used)
ahb_ready         in   1      hclk    HREADY
ahb_wdata         in   32     hclk    HWDATA
ahb_rdata         out  32     hclk    HRDATA
ahb_readyout      out  1      hclk    HREADYOUT
ahb_resp          out  1      hclk    HRESP (0 OKAY, 1 ERROR)
================  ===  =====  ======  =================================================

Every ``dm_*`` input is registered at the west edge and ``dm_ready`` comes
straight from a register. Every ``rs_*`` and ``ahb_*`` output comes from a
register.

Demodulator stream
------------------

A beat is transferred on a rising edge of ``clk`` where ``dm_valid`` and
``dm_ready`` are both high. A burst is a sequence of beats that starts with a
beat with ``dm_first`` high and ends with a beat with ``dm_last`` high. One beat
may carry both. ``dm_chan`` and ``dm_sid`` are taken from the first beat.

==============  =============================================================
Case            Outcome
==============  =============================================================
Normal burst    1 to 512 beats are stored and trained as one burst
Over 512        Beats after the 512th are accepted and dropped up to
                ``dm_last``, and the result has status TRUNCATED
First in burst  A beat with ``dm_first`` inside a burst drops the unfinished
                burst, which gives no result, and starts a new one
No first        Beats that arrive outside a burst (after a core reset, say)
                are accepted and dropped until a beat with ``dm_first``
Both full       ``dm_ready`` falls on the edge after the last beat that fills
                the second buffer, so one more first beat can be taken. If
                bursts were accepted when it was taken, that burst is in
                progress and is captured once a buffer is free, whatever
                ENABLE and BIST say later. Otherwise it is held as described
                below
Disabled        While CONFIG.ENABLE is 0, ``dm_ready`` is low outside a burst
                (a burst in progress is completed)
BIST            ``dm_ready`` is low from the end of the current burst until
                ``mbist_en`` falls, apart from one cycle after a core reset
                (see Resets)
Core reset      ``dm_ready`` is low during the core reset
==============  =============================================================

``dm_ready`` may fall while ``dm_valid`` is high. The demodulator must then hold
the beat. The engine may drop ``dm_ready`` at any time, but accepts at least one
burst of 512 beats at full rate while a capture buffer is free.

Because ``dm_ready`` comes from a register, it may stay high for up to three
cycles after the last beat of a burst when ENABLE is 0 or BIST is waiting. A
beat with ``dm_first`` taken then is held and starts its burst once bursts are
accepted again. Any other beat taken then is dropped. A beat with ``dm_first``
inside a burst restarts the burst whatever ENABLE and BIST say, because the
port is still inside a burst. CONFIG is latched at the edge that takes the
first beat.

Bursts are trained and returned in the order in which they end.

Result stream
-------------

Each burst gives one result of 13 beats: a header, then twelve beats of two
taps each. ``rs_last`` is high on the 13th beat. A beat is transferred on a
rising edge where ``rs_valid`` and ``rs_ready`` are both high. Once ``rs_valid``
is high it stays high, with ``rs_data`` and ``rs_last`` unchanged, until the
beat is transferred.

Header beat:

=======  ===========================================================
Bits     Field
=======  ===========================================================
8:0      Service ID
11:9     Channel
21:12    Burst length in symbols (1 to 512)
31:22    Zero
39:32    Status
63:40    Zero
=======  ===========================================================

Status bits:

====  ============  ===========================================================
Bit   Name          Meaning
====  ============  ===========================================================
0     SID_ERROR     Service ID above 339; the unit pre-equalizer was used and
                    the result is not stored
1     MAIN_ZERO     The main tap of the convolution is zero; all taps are sent
                    as zero and the result is not stored
2     UNIT_PREEQ    The modem had no valid pre-equalizer; the unit
                    pre-equalizer was used
3     DEGENERATE    At least one symbol gave a gain denominator at or below
                    lambda; P was restarted at that symbol
4     TRUNCATED     The burst had more than 512 beats
====  ============  ===========================================================

Tap beats 1 to 12: beat k carries taps 2k-2 and 2k-1 as
``{tap[2k-1].q, tap[2k-1].i, tap[2k-2].q, tap[2k-2].i}``, 16 bits each, in
two's complement with unity at 2^14. Tap 7 is the main tap and is exactly
``{0, 16384}`` unless MAIN_ZERO is set.

The taps are the trained equalizer convolved with the modem's stored
pre-equalizer, normalized so that the main tap is unity and truncated to the 24
taps around it (7 before, 16 after). The first operand is the impulse response
of the trained equalizer, which is the complex conjugate of the RLS weight
vector.

Results leave in the order in which bursts end. ``rs_valid`` is low during the
core reset.

Register map
------------

Every access is a 32-bit word (``ahb_size`` = 2) at an aligned address. Any
other size, an unaligned address, an address not listed below, or a write to a
read-only register gets an ERROR response and has no effect. ``ahb_trans`` IDLE
and BUSY get a zero-wait OKAY. An ERROR is the two-cycle ERROR response, with
no wait cycle before it. ``ahb_rdata`` keeps its last value on writes and on
decode errors. After a window read that gets ERROR its value is not defined.
Every access other than ID crosses into the core, and takes wait states
for the crossing. An access that crosses can get the ERROR response after
some of them (a window access when BIST starts, or the core reset).

==============  ===========  ====  ===============================================
Address         Name         Type  Contents
==============  ===========  ====  ===============================================
0x0000          ID           RO    0x5045_01nn, nn is the lane count in
                                   binary (0x06 at 6 lanes)
0x0004          CONFIG       RW    Training settings, see below
0x0008          STATUS       RO    Engine state, see below
0x000C          COUNT        RO    [15:0] results sent, [31:16] results with
                                   SID_ERROR or MAIN_ZERO; both wrap
0x0010          BIST_FAIL    RO    One bit per macro, set by the last BIST run
0x0020 + 4k     VALID_k      RO    Valid bits of modems 32k to 32k+31 (k = 0 to
                                   10; bits of modems above 339 read 0)
0x8000 + 96s    Taps of      RW    Tap t of modem s at 0x8000 + 96s + 4t (s = 0
+ 4t            modem s            to 339, t = 0 to 23), ``{q, i}``
==============  ===========  ====  ===============================================

CONFIG:

======  =========  =====  ========================================================
Bits    Field      Reset  Meaning
======  =========  =====  ========================================================
3:0     LAMBDA_M   6      lambda = 1 / (1 + 2^-m); a write below 4 stores 4 and
                          above 10 stores 10
11:8    P_SHIFT    4      Initial P = 2^(8 - 2 P_SHIFT) times the identity
16      ENABLE     1      Accept bursts
======  =========  =====  ========================================================

Other bits read as zero. A burst uses the CONFIG value that holds when its
first beat is accepted.

STATUS:

====  =================================================================
Bit   Meaning
====  =================================================================
0     A burst is being captured
1     Capture buffer 0 holds a burst that is not trained yet
2     Capture buffer 1 holds a burst that is not trained yet
3     Training is running, or its taps are being handed to the
      sequencer. The buffer's bit (1 or 2) clears when its training
      ends
4     The sequencer is busy (convolving, writing back or sending)
5     BIST is running
6     BIST is done (the last run finished)
7     BIST failed (the last run found a fault)
====  =================================================================

BIST_FAIL bit order is the lanes' macros first (bit i is lane i), then the two
capture buffers, then the eight coefficient macros.

Coefficient window
------------------

A read of tap t of modem s returns the stored tap. A write does not change the
stored taps at once. It goes to a staging copy of 24 taps, at index t. A write
to tap 23 of modem s then copies all 24 staged taps to modem s as one operation
and sets the modem's valid bit. You should therefore write taps 0 to 23 of one
modem in order, without a write to another modem in between. The staging copy
keeps its contents after the copy.

While the sequencer owns modem s, from its pre-equalizer read to the end of its
write-back, any window access to modem s waits with ``ahb_readyout`` low. A
host write therefore lands wholly before the sequencer's read or wholly after
its write-back, and a read returns either the old or the new taps of a single
tap word. Two requests that meet on one modem are served in this order:

==============================  ==================================================
Meeting                         Outcome
==============================  ==================================================
Window access, sequencer owns   The access waits until the write-back ends
Sequencer wants a modem that a  The sequencer waits until the copy ends
copy (tap 23 write) is writing
Window access to another modem  Served at once; the order between the two is free
Window access during BIST       ERROR
==============================  ==================================================

Valid bits
----------

Each modem has a valid bit. It is cleared by a core reset and by the start of a
BIST run, and set by a write of tap 23 through the window. A burst for a modem
whose valid bit is clear uses the unit pre-equalizer and reports UNIT_PREEQ.

When a result is written back, the modem's valid bit is cleared before the
first word is written. It is set again after the last word only if it was set
when the pre-equalizer was read. A modem that was reset or tested therefore
keeps using the unit pre-equalizer until software writes its taps.

Resets
------

=========================  ====================================================
Event                      Outcome
=========================  ====================================================
rst_n alone                The core is reset: capture buffers are emptied,
                           training and the sequencer stop, results in flight
                           are lost, CONFIG returns to its reset value and
                           every valid bit is cleared. The stored taps are
                           kept. ``dm_ready`` and ``rs_valid`` are low.
                           COUNT is cleared. A write-back or copy cut by the
                           reset leaves that modem partly written, with its
                           valid bit clear.
                           The fabric side sees the reset within three hclk
                           edges of the fall of rst_n. An AHB access waiting
                           on the core then ends with ERROR, unless the
                           core's answer reached the fabric side first, and
                           every access other than ID gets ERROR until the
                           core has left reset. A write that the core served
                           just before the fall can have taken effect although
                           it ends with ERROR. The fabric side is otherwise
                           unchanged.
                           A BIST run stops. If ``mbist_en`` is still high,
                           the release is a new request, and ``dm_ready`` can
                           be high for one cycle (the third after the
                           release) before it takes hold. A first beat taken
                           then is held, as in the cycles after a BIST
                           request (Demodulator stream), and its burst starts
                           when the run has ended and ``mbist_en`` has
                           fallen.
hresetn alone              The AHB interface is reset. An access in flight is
                           dropped on the fabric side. A write that has
                           already reached the core completes there. The core,
                           CONFIG and the store are unchanged. An access in the
                           first cycle after hresetn is released is taken. The
                           first access that crosses to the core after the
                           release is answered no earlier than eight ``hclk``
                           cycles after the release, so that a dropped access
                           cannot answer it.
First access after rst_n   Accesses other than ID get ERROR until the release
                           has reached the fabric side. An access retried
                           after that is OKAY within three clk and seven hclk
                           cycles of the rise of rst_n.
=========================  ====================================================

Test mode
---------

While ``test_mode`` is high every register clocks on ``scan_clk``: directly
while ``scan_en`` is low (capture), and through the stagger steps of its shift
group while ``scan_en`` is high (shift). In shift every register takes its
scan input, so the ports carry no function from the rise of ``scan_en`` until
you have applied both ``rst_n`` and ``hresetn`` after its fall. In test mode
the core reset is ``rst_n`` itself, without its synchronizer, so the register
interface answers on ``scan_clk`` in the first cycle after ``rst_n`` rises.
``scan_en`` changes only while ``scan_clk`` is held low, at least 35 ns after
its last falling edge and at least 15 ns before its next rising edge. The test
controller changes ``scan_in`` 40 ns after each rising edge of ``scan_clk`` and
strobes ``scan_out`` 45 ns after it. ``scan_out`` is low while ``test_mode`` is
low.

``rst_n`` must stay low across at least two rising edges of ``clk`` in
functional mode, and across at least one rising edge of ``scan_clk`` in test
mode.

Memory BIST
-----------

When ``mbist_en`` rises the engine stops taking bursts at the end of the current
one, trains and returns the bursts already captured, clears every valid bit,
and then runs a March C- test on every macro (LANES + 10, which is 16 at six
lanes) through its BIST port.
``mbist_done`` rises when it ends and stays high, with ``mbist_fail``, until
``mbist_en`` falls. The engine then takes bursts again. STATUS and BIST_FAIL keep
the outcome of the last run: STATUS bit 6 is cleared when a run starts and set
when it ends, and bits 7 and BIST_FAIL keep the previous outcome until then.
``mbist_done`` falls within six clk cycles of the fall of ``mbist_en``. Raise
``mbist_en`` again only after ``mbist_done`` has fallen. If
``mbist_en`` falls while the engine is still draining, no test is run. If it
falls during the test, the test ends and updates STATUS, ``mbist_done`` does
not rise, and bursts are taken again after the test ends.

Window accesses get ERROR while STATUS bit 5 is set, as does one that is in
flight when it sets. A copy cut by the start of the run leaves the
modem's valid bit clear. The contents of the store, of the staging copy and of
the capture buffers after a run are not defined.
