Yakushimari-PEQ plan
====================

Yakushimari-PEQ trains the ranging equalizer of a cable headend upstream
receiver. Eight burst demodulators share one engine. For each ranging burst a
demodulator streams up to 512 received symbols, each with its reference symbol.
The engine trains a 24-tap, symbol-spaced complex equalizer by exponentially
weighted recursive least squares (RLS), convolves it with the modem's stored
pre-equalizer, normalizes the main tap to unity, keeps the 24 taps around the
main tap, stores them and returns them with the modem's service ID.

The block is built in IHP SG13G2 as one flat level, ``peq``, at 125 MHz at the
slow corner (1.08 V, 125 C). What you see at the ports and registers is given
in the interface guide (``doc/interface.rst``).

Units
-----

====================  ======================  ===============================================
Unit                  Instance                Job
====================  ======================  ===============================================
Capture control       ``u_capture``           Takes the demodulator stream into one of two
                                              512x32 buffers while the other is trained
RLS lane              ``gen_lane[i].u_lane``  Owns R = 24/LANES rows of M in its own 256x32
                                              two-port SRAM, with one complex multiply-
                                              accumulate and a side pair of multipliers
Gain unit             ``u_gain``              Regressor, taps, lane reduction, alpha^-1/2,
                                              a priori error, exponents and tap update
Sequencer             ``u_seq``               Convolve, normalize, truncate, write back and
                                              send the result
Coefficient store     ``u_store``             Eight 512x64 single-port SRAMs, valid bits,
                                              staging copy and modem ownership
AHB-Lite registers    ``u_ahb``               Registers, window and the crossings to the core
Memory BIST           ``u_mbist``             March C- on every macro (16 at 6 lanes)
Clocks and resets     ``u_clocks``            Test clock muxes, shift stagger, reset
                                              synchronizers
====================  ======================  ===============================================

``LANES`` is the sizing parameter (6, 8 or 12). Lane i owns rows i, i + LANES,
i + 2 LANES and so on, so that the first row of every lane is row 0 to
LANES - 1.

Arithmetic
----------

All values are two's complement integers. Complex values have an I and a Q part
of the stated width. Two operations are used throughout.

* ``rnd(x, k)`` divides by 2^k and rounds half away from zero:
  ``sign(x) * ((|x| + 2^(k-1)) >> k)``. For k <= 0 it is ``x << -k``.
  Because ``rnd(-x, k) = -rnd(x, k)``, conjugate inputs give conjugate outputs.
* ``sat(x, n)`` clamps to [-(2^(n-1) - 1), 2^(n-1) - 1]. The range is symmetric
  for the same reason.

``>>`` on a signed value is an arithmetic shift (floor).

Formats
~~~~~~~

==================  ========  ===================  ======================================
Quantity            Width     Real value           Notes
==================  ========  ===================  ======================================
rx, ref             8 + 8     x / 2^7
u_j (regressor)     8 + 8     x / 2^7              u_j = rx[n + 7 - j], zero outside
                                                   the burst
M[r][j]             16 + 16   x / 2^14             P = 2^8 D m D, D = diag(2^-s_r)
s_r                 4         0 to 15              one per row, in flops
V_j                 16 + 16   x / 2^15 / 2^s_j     ``(u << 8) >> s_j``, I and Q alike
T_r (accumulator)   38 + 38   x / 2^29             sum over j of M[r][j] V_j
T'_r                24 + 24   x / 2^16             ``rnd(T_r, 13)``, never saturates
partial p_r         42        x / 2^31             Re(conj(V_r) T'_r)
alpha               48        x / 2^32             ``(LAMBDA_m + sum p_r) << 1``
z                   16 + exp  zm / 2^15 / 2^ze     alpha^-1/2, zm unsigned
Q_r                 16 + 16   x / 2^14             z T'_r, the scaled gain vector
W_j (weights)       16 + 16   x / 2^14             taps trained by RLS
X (error)           16 + 16   x / 2^14             a priori error
C                   18 + 18   x / 2^29             ``rnd(zm conj(X), 15)``
==================  ========  ===================  ======================================

With P = 2^8 D m D the recursion needs no global exponent. The row shifts s_r
keep each row of M within 16 bits without a global scale, and they are applied
to the regressor rather than to the products, so the lane's accumulate needs no
shifter.

Per burst
~~~~~~~~~

At the start of a burst M is the identity (``M[r][r] = 16384``, all else zero),
every s_r is CONFIG.P_SHIFT and every W_j is zero. A burst of L symbols runs L
updates, n = 0 to L - 1. Update n uses the regressor u_j = rx[n + 7 - j] (zero
where the index is outside 0 to L - 1) and the reference ref[n]. Tap 7 is
therefore the main tap, and the regressor holds 7 future symbols, so precursor
echoes are equalized. The burst is in the capture buffer before training
starts, so the future symbols are there.

The equalizer output is ``W^H u``, so its impulse response is h_j = conj(W_j).
The gain unit hands h, not W, to the sequencer.

Filter phase
~~~~~~~~~~~~

For every row r::

    V_j  = ((u_j.i << 8) >> s_j, (u_j.q << 8) >> s_j)
    T_r  = sum over j of M[r][j] * V_j                  (exact complex products)
    T'_r = (rnd(T_r.i, 13), rnd(T_r.q, 13))
    A_r  = max over j of max(|M[r][j].i|, |M[r][j].q|)
    p_r  = V_r.i * T'_r.i + V_r.q * T'_r.q

In the same phase the gain unit forms the a priori error from the weights
before the update::

    S = sum over j of u_j * conj(W_j)                    (exact)
    X = (sat(rnd((ref.i << 14) - S.i, 7)), sat(rnd((ref.q << 14) - S.q, 7)))

Gain phase
~~~~~~~~~~

``LAMBDA_m = floor((2^(23 + m) + floor((2^m + 1) / 2)) / (2^m + 1))`` is
lambda 2^-8 in units of 2^-31, a constant for each m from 4 to 10.

If the sum of all p_r is zero or negative, u^H P u is not positive, which exact
arithmetic never gives. The symbol is then degenerate: its update phase writes
the identity to M and P_SHIFT to every s_r, the weights are kept, and the
result reports DEGENERATE. Otherwise::

    alpha = (LAMBDA_m + sum p_r) << 1

alpha^-1/2 is taken by normalization, a table seed and one Newton-Raphson step:

1. ``top`` is the bit length of alpha less one, made even by subtracting one
   where it is odd.
2. ``N = alpha << (30 - top)`` if top <= 30, else ``alpha >> (top - 30)``.
   N lies in [2^30, 2^32).
3. ``y0 = SEED[(N >> 26) - 16]`` with ``SEED[i] = round(32768 /
   sqrt((i + 16.5) / 16))`` for i = 0 to 47 (round half up, from a real value).
4. ``t = ((N >> 15) * y0 * y0) >> 30`` and ``zm = (y0 * (3 * 2^15 - t)) >> 16``,
   clamped to 0 to 65535.
5. ``ze = (top - 32) / 2``.

Then for every row::

    Q_r = (sat(rnd(T'_r.i * zm, 17 + ze)), sat(rnd(T'_r.q * zm, 17 + ze)))

and the largest component over all rows follows from the largest T' component,
because ``rnd`` and ``sat`` are monotonic::

    Tmax = max over r of max(|T'_r.i|, |T'_r.q|)
    Qmax = sat(rnd(Tmax * zm, 17 + ze))

Exponents
~~~~~~~~~

Each row's new shift is chosen before the first write, from a bound on the
row's new entries (in units of M)::

    B_r  = A_r + ((2 * max(|Q_r.i|, |Q_r.q|) * Qmax) >> 14) + 1
    B'_r = B_r + (B_r >> m) + 1
    step = 3 if B'_r < 2^9, 2 if < 2^11, 1 if < 2^13, 0 if < 2^15, else -1
    s'_r = clamp(s_r + step, 0, 15)
    d_r  = s'_r - s_r

Because entry (r, j) is scaled by 2^(d_r + d_j) and ``|M[r][j]| = |M[j][r]|``, the
larger of the two rows' bounds covers it, so no entry saturates unless a shift
is clamped. The bound ``lambda^-1 (A_r + |q_r| max |q_j|)`` of the design
review is kept, with each complex magnitude taken as the larger component and
the factor 2 that the component form needs.

Update phase
~~~~~~~~~~~~

For every row r and column j::

    G  = Q_r * conj(Q_j)                                  (exact)
    E  = ((M[r][j] << 14) - G) * (2^m + 1)                (I and Q alike)
    M'[r][j] = (sat(rnd(E.i, 14 + m - d_r - d_j)), sat(rnd(E.q, 14 + m - d_r - d_j)))

``(2^m + 1) / 2^m`` is lambda^-1. G for (j, r) is the conjugate of G for (r, j),
and every later step is odd-symmetric, so M' is exactly Hermitian and its
diagonal has a zero Q part. The reference model asserts this after every
symbol.

The weights are updated with the old shifts::

    C   = (rnd(zm * X.i, 15), rnd(-zm * X.q, 15))
    W_j = sat(W_j + rnd(Q_j * C, 14 + ze + s_j))          (I and Q alike)

Shift amounts stay within 12 to 26 for M' and 9 to 35 for W, so no left shift
is needed in either.

Sequencer arithmetic
~~~~~~~~~~~~~~~~~~~~

g is the stored pre-equalizer of the modem, or the unit pre-equalizer (g_7 =
16384, all else zero) where the valid bit is clear or the service ID is above
339. Only the 24 kept taps of the 47-tap convolution are formed::

    F_k = sum over j of h_j * g_(k+7-j),  k = 0 to 23,  0 <= k + 7 - j <= 23

F_7 is the main tap. If it is zero, every tap is sent as zero and the result
reports MAIN_ZERO. Otherwise it is inverted by a real reciprocal:

1. ``w`` is the larger bit length of ``|F_7.i|`` and ``|F_7.q|``, ``f = max(0, w -
   15)`` and ``Fm = (sat(rnd(F_7.i, f)), sat(rnd(F_7.q, f)))``.
2. ``mag = Fm.i^2 + Fm.q^2`` and ``top`` is its bit length less one.
3. ``N = mag << (31 - top)`` if top <= 31, else ``mag >> (top - 31)``.
4. ``r0 = RSEED[(N >> 26) - 32]`` with ``RSEED[i] = min(65535, round(65536 /
   ((i + 32.5) / 32)))`` for i = 0 to 31.
5. ``e = ((N >> 16) * r0) >> 15`` and ``r = (r0 * (2^17 - e)) >> 16``,
   clamped to 0 to 65535.
6. ``I = (rnd(Fm.i * r, 16), rnd(-Fm.q * r, 16))``.

Every other tap is then::

    F'_k = (sat(rnd(F_k.i, f), 24), sat(rnd(F_k.q, f), 24))
    out_k = (sat(rnd((F'_k * I).i, top - 14)), sat(rnd((F'_k * I).q, top - 14)))

and out_7 is exactly (16384, 0).

RLS schedule
------------

With R = 24 / LANES rows per lane, a symbol takes three phases.

1. Filter, 24R cycles. The gain unit broadcasts V_j, one element a cycle, row
   by row, and each lane accumulates T for its rows in turn. As each T' leaves
   the accumulator, the lane's side multiplier forms p_r, and the lane keeps
   A_r from the same reads. Meanwhile the gain unit forms X with its own
   complex multiply-accumulate.
2. Gain, 20 cycles. Each lane sends the sum of its p_r and its largest T'
   component. The gain unit adds the partials, takes alpha^-1/2 and Qmax, and
   broadcasts zm, ze and Qmax. Each lane's side multiplier forms Q_r, row by
   row, and the lane chooses d_r.
3. Update, 24R cycles. Each lane sends its Q_r and d_r in column order, once
   for every pass over its rows. The gain unit forwards conj(Q_j) and d_j from
   lane j mod LANES to every lane, and each lane reads M[r][j] on port A of its
   SRAM and writes M'[r][j] on port B, 2R + 3 cycles later. The gain unit
   updates W_j and s_j during the first pass.

The lane has one side multiplier, shared in time between p_r and Q_r, because
the two are never needed in the same cycle. Every bus between a lane and the
gain unit passes two registers each way, since the lanes spread across the
die.

=====  ==  ======  ====  ======  =================  ==================
LANES  R   Filter  Gain  Update  Cycles per symbol  Required
                                 (48R + 20)         (1,152/LANES + 24)
=====  ==  ======  ====  ======  =================  ==================
12     2   48      20    48      116                120
8      3   72      20    72      164                168
6      4   96      20    96      212                216
=====  ==  ======  ====  ======  =================  ==================

The counts in the table follow from the schedule. The figures measured at 6
lanes, with the events between which the bench counts them, are in the table
of targets in ``README.md``.

The next symbol's filter phase starts when the update reads end. Each write
lands 2R + 3 cycles after its read, and the next read of that address comes a
whole phase later, so a lane SRAM is never read and written at one address in
one cycle. The lane checks this in simulation with an assertion.

A degenerate symbol still runs its update phase, but the next filter phase
starts with ``gain_unity``, which makes every lane read M as the identity and
take P_SHIFT as its row shifts. The start of a burst uses the same path, so M
is never cleared by writes.

Gain phase cycle by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

The gain phase is counted in a lane from the cycle after its last filter read
to the cycle before its first update read. Its length does not depend on R,
because only the last row's partial and row 0's Q_0 lie on its path, and the
adder tree takes two cycles at every lane count (one for groups of four lanes,
one for the groups and lambda). The table is read from ``peq_lane.sv``,
``peq_gain.sv`` and ``peq_rsqrt.sv``. Cycle 0 is the last filter read.

========  =========  ==========================================================
Cycles    Unit       Step
========  =========  ==========================================================
1         lane       Last read in the macro, data into the wrapper's register
2 to 4    lane       Products, their sum, and the accumulation that completes
                     T_r
5         lane       T'_r rounded into the row's register
6 to 8    lane       p_r in the side multiplier (I part, then Q part), added
                     into the lane's output register
9         wire       Lane to the gain unit's input register
10, 11    gain unit  Sum of each group of four lanes, then alpha
12 to 15  gain unit  alpha^-1/2: normalization and seed, N y0^2, y0 t, and zm
                     into the output register
16        wire       zm and ze to the lanes' input registers
17 to 19  lane       Q_0 = z T'_0 in the side multiplier (I part, then Q part),
                     rounded into the lane's output register
20        wire       Q_0 to the gain unit, ``update_go`` set in the lane
========  =========  ==========================================================

In cycle 21 the lane issues its first update read while the gain unit forwards
conj(Q_0). The broadcast passes the gain unit's output register and the lane's
input register, so conj(Q_0) meets that read's data at the lane's multiplier in
cycle 23. Qmax is formed off this path in the gain unit's own multiplier, which
starts on it in cycle 16 and sends it in cycle 20, and the row steps d_r follow
within the update phase. The lane asserts that each Q_r and d_r is formed
before it is sent.

Unit interfaces
---------------

All units run on ``clk`` except the fabric side of ``u_ahb``. Signals are named
from the driving unit. Every SRAM read returns its data two cycles after the
cycle in which the wrapper's enable and address are presented: the macro takes
them at the first edge and the wrapper's output register at the second.

Capture to gain unit
~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
Signal              Width  Meaning
==================  =====  ====================================================
cap_full            2      Buffer b holds a complete burst not yet trained
cap_length_b        10     Length of the burst in buffer b (1 to 512), b = 0, 1
cap_sid_b           9      Service ID
cap_chan_b          3      Channel
cap_lambda_b        4      LAMBDA_M latched at the first beat
cap_pshift_b        4      P_SHIFT latched at the first beat
cap_truncated_b     1      The burst had more than 512 beats
gain_read           1      Read request (from the gain unit)
gain_read_buffer    1      Buffer to read
gain_read_address   9      Symbol index
cap_read_data       32     {ref_q, ref_i, rx_q, rx_i}, two cycles after the request
gain_free           2      One-cycle pulse: buffer b is trained and may be refilled
==================  =====  ====================================================

Capture fills buffers 0, 1, 0, 1 and so on. The gain unit trains them in the
same order.

Gain unit to sequencer
~~~~~~~~~~~~~~~~~~~~~~

A record is 24 beats of valid/ready, tap 0 first. Each beat carries
h_k = conj(W_k) as ``{q, i}``. The header fields are stable for the whole
record.

==================  =====  ====================================================
Signal              Width  Meaning
==================  =====  ====================================================
rec_valid           1      Record beat valid
seq_rec_ready       1      Sequencer accepts the beat
rec_data            32     {h.q, h.i}
rec_last            1      Beat 23
rec_sid             9      Service ID
rec_chan            3      Channel
rec_length          10     Burst length
rec_status          8      DEGENERATE and TRUNCATED; the sequencer adds the rest
==================  =====  ====================================================

Sequencer and store
~~~~~~~~~~~~~~~~~~~

==================================  ======  ==========================================
Signal                              Dir     Meaning
==================================  ======  ==========================================
seq_own, seq_own_modem[8:0]         to      Level request to own a modem; dropping it
                                    store   releases the modem
store_own_grant                     to seq  High while the modem is owned
store_own_valid                     to seq  The valid bit as it was at the grant
seq_store_request, _write,          to      One word of the owned modem a transfer
_word[3:0], _data[63:0]             store
store_seq_ready                     to seq  The store takes the transfer
store_seq_valid, store_seq_data     to seq  Read data, in order, four cycles after
                                            the transfer
==================================  ======  ==========================================

The store applies the valid-bit rule itself. It clears the bit at the first
write of a write-back and sets it at the release only if it was set at the
grant. The sequencer is served ahead of a waiting window access, and a grant
is given only between window operations. A commit copy of the staging words
takes 48 cycles, during which the sequencer waits for its grant.

A result leaves about 880 to 910 cycles after the last record beat (25 to 48
for MAIN_ZERO). The sequencer takes the next record while it writes back and
sends the previous result.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``u_ahb`` holds CONFIG in the core domain and drives ``cfg_lambda_m``,
``cfg_pshift`` and ``cfg_enable``. STATUS is read from ``cap_busy``,
``cap_full``, ``gain_busy``, ``seq_busy``, ``bist_running``, ``bist_done``,
``bist_fail`` and ``bist_fail_map``. COUNT is kept by ``u_seq``
(``seq_count_sent``, ``seq_count_error``).

Memory BIST
~~~~~~~~~~~

``u_mbist`` registers ``mbist_en``. On its rise it raises ``bist_hold``, which
makes capture stop at the end of the current burst. When ``cap_busy``,
``cap_full``, ``gain_busy`` and ``seq_busy`` are all low it raises
``bist_running``, which clears the valid bits in ``u_store``, and tests the
macros. Each SRAM wrapper has a BIST collar: it takes the controller's
broadcast (enable, memory enable, write, read, address, data, compare) for its
class, compares its own read data and keeps a sticky fail bit, which the
controller collects as ``bist_fail_map``.

Clocks and resets
~~~~~~~~~~~~~~~~~

``u_clocks`` gives one core clock root for each shift group, ``clk_group[2:0]``,
and one fabric root, ``hclk_root``. In functional and BIST modes the roots carry
``clk`` and ``hclk``. In test mode every root carries its group's test clock.
Lanes are assigned to groups whole, lane i to group 3i / LANES (lanes 0 and 1
in group 0, 2 and 3 in group 1, 4 and 5 in group 2 at 6 lanes). In the RTL the
gain unit, capture and BIST controller hang on group 0's root, the sequencer,
store and core side of the AHB unit on group 1's, and the fabric side of the
AHB unit on the fabric root, which carries group 2's test clock. The layout
flow then moves single flops of the shared units between the group roots until
the three groups hold equal counts, because the chains must be balanced within
ten flops. In functional and BIST modes every group root carries ``clk``, so
the move changes no function.

``rst_core_n`` is ``rst_n`` released through a two-flop synchronizer on
``clk``. The fabric side learns of the core reset through two synchronizers on
``hclk``: the first is cleared by ``rst_n``, so that it catches the shortest
legal reset, and the second, cleared by ``hresetn``, passes its state to the
AHB state machine, so that every fabric flop sees the assertion on the same
edge. ``core_ready_fabric`` is the second one's output. In test mode
``rst_core_n`` and ``core_ready_fabric`` are ``rst_n`` itself. The AHB
interface flops are reset by ``hresetn`` directly. The core's answer registers
have no reset, and the core takes a request only after it has seen it low once
after ``rst_n``, so that a request left high by a short core reset is not
served.

Floorplan
---------

Data crosses the die from west to east. The demodulator stream enters the
capture buffers at the west edge, the lanes train in the middle, and the
coefficient store, the result stream and the AHB port sit at the east edge.
``flow/floorplan.tcl`` builds the floorplan from
``flow/settings/floorplan.tcl`` and finds every macro by its master and
instance path, so the same script serves every lane count. It fixes the
macros, the core clock roots, the pins and the keep-outs. The placer places the logic of every unit.

The figures of this section are those of run p17, a clean build of the flow
at commit ``edbd11c``, from its reports ``floorplan_size.txt``,
``cell_counts.txt`` and ``power_taps.txt``, its floorplan log and its
floorplan check, unless a row says it is derived. The record of the plan is
``runs/14_one_column_at_62.rst``; the earlier plans (two lane columns at
52.4%, and the first one-column runs) are in ``runs/05`` to ``runs/12``.

Macros
~~~~~~

=========================  ===================================  =====  ===============  ===========
Use                        Macro                                Count  Size (um)        Orientation
=========================  ===================================  =====  ===============  ===========
Burst capture              ``RM_IHPSG13_2P_512x32_c2_bm_bist``  2      685.49 x 219.77  R0 over MX
Inverse-correlation        ``RM_IHPSG13_2P_256x32_c2_bm_bist``  6      702.83 x 136.97  R0
matrix, one a lane
Coefficient store          ``RM_IHPSG13_1P_512x64_c2_bm_bist``  8      784.48 x 191.34  R0 over MX
=========================  ===================================  =====  ===============  ===========

The sizes are those of the kit's LEF, 2.080 mm2 in all. Every macro has its
signal pins on its south edge in R0, so an MX macro faces the R0 macro above
it. Each macro has a 10 um halo that a placement blockage covers.

Die size
~~~~~~~~

The core is sized three ways and the largest result is taken: from the cell
and macro area at 62% starting utilization, from the least width of the macro
plan across the three columns, and from the least height of the store column.
The margin between die and core is 20.16 um.

========================  ==============================================  ============
Bound                     Derivation                                      um
========================  ==============================================  ============
West column               685.49 capture macro + 10 halo                  695.49
Lane array                one 702.83 strip + 459 to the west column       1,461.83
                          + 300 to the store column
East column               784.48 store macro + 10 halo + 160 channel      954.48
Least core width          sum of the three columns                        3,111.80
Least core height         4 pairs x (2 x 191.34 + 120 pin channel + 24    2,106.72
                          gap)
Core width by area        (2.090 + 2.080) mm2 / 0.62 = 6.726 mm2 on a     3,186.24
                          1.5:1 die
========================  ==============================================  ============

The area wins: it gives a die about 2,150 um high, against (3,111.80 +
40.32) / 1.5 = 2,101.41 um for the least width and 2,106.72 + 2 x 22.68 =
2,152.08 um for the store column. The core is then rounded to whole rows and
sites, and its lower edge moves up to the first row boundary, 22.68 um.

The outline was fixed at RTL freeze with these figures, and
``flow/settings/floorplan.tcl`` holds them (``die_size``, ``core_origin``,
``core_size``). The floorplan no longer follows the cell area, so a later
netlist change leaves the die, the macros, the pins and the supply taps where
they are. The floorplan script still prints the width that the cell area alone
would give, and stops if the fixed core is smaller than the macro plan. The
floorplan check fails when the placed die or core differs from the fixed
figures by more than the 0.005 um manufacturing grid.

==========================  ===========================  ==========================
Result (run p17)            Value                        Source
==========================  ===========================  ==========================
Die                         3,231.90 x 2,154.60 um       ``floorplan_size.txt``
Core                        3,191.52 x 2,109.24 um       ``floorplan_size.txt``
                            (558 rows), from (20.16,
                            22.68) um
Utilization at floorplan    61.9%, 4.170 mm2 in          ``floorplan_size.txt``,
                            6.732 mm2                    ``cell_counts.txt``
Utilization at placement    67.3%, 2.454 mm2 of cells    floorplan check
                            and 2.080 mm2 of macros
==========================  ===========================  ==========================

Placement adds the scan flops, the repair buffers and resizing. The floorplan
check (``scripts/check_floorplan.py``) passes on p17 with no listed miss.

Lane array
~~~~~~~~~~

At 6 lanes the array is one column of six rows. Lane i sits in row i, counted
from the north, so lanes 0 and 1 are in shift group 0, 2 and 3 in group 1, and
4 and 5 in group 2. Each tile is a sixth of the core high (351.5 um). The
lane's strip lies along the tile's north edge at x = 1,214.40 um, 498.9 um
east of the west column, with its pins facing south onto the lane's logic.
The rows of a strip are kept free of cells only for 40 um on each side of it,
so each row's logic has the rest of the row beside its strip, about 500 um to
the west and 350 um to the east. The first placement, which orders the scan
chains, fences each lane's logic below its strip from 480 um west to 250 um
east of it; later placement and repairs are free.

With two columns (runs p1 to p16 at 52.4%) the array set the width with the
store column's height; at 62% it left 33 to 40 um beside the array, and global
route overflowed on thousands of gcell edges there (runs p8 and c1). The
12-lane estimate of the architecture used 3 columns by 4 rows.

Edge columns
~~~~~~~~~~~~

The two capture macros stand at the west edge, R0 over MX, and face each other
across a 101.5 um channel at mid-height (y = 1,025 to 1,126 um). The ``dm_*``
pins stand in that channel, so the stream's input registers and both buffers'
write ports meet in one place.

The eight store macros form four pairs down the east side at x = 2,267.04 um,
R0 over MX, each pair facing across a pin channel of about 120 um. The pairs
stand back to back, 24 um apart, and the top and bottom banks come within 12
um of the core's north and south edges. The middle of each pin channel is kept
free for the pins' wiring, with 30 um bands beside the pins for the banks'
read registers, and a 15 um strip along the column's west face, outside the
halo, is kept free of cells for the wires that pass from one pair's channel to
the next. A 160 um channel between the macros and the east core edge carries
the read data, which meets there bit by bit from the four pairs, and the east
pins' wires; it is kept free of logic except a 30 um strip at the core edge
for the port buffers.

Clock roots
~~~~~~~~~~~

The three core group roots (``u_clocks.u_root_mux_g0`` to ``_g2``) are fixed
side by side at the centre of the core, from (1,616.16, 1,088.64) um eastward,
so that no group's tree starts far from its farthest register. The fabric root
(``u_clocks.u_root_mux_fabric``) is left to the placer.

Each group's tree is built on its own root, so the tree builder balances the
sinks of one group but not the groups against each other. Routed without a
balance (run p9), group 0's flops were clocked 0.24 ns and group 1's 0.11 ns
ahead of group 2's, and the skew over ``clk`` was 0.52 ns against the 0.5 ns
limit. The tree stage therefore measures each group's mean arrival at its
flops (slow corner, test clock held off) and puts ``sg13g2_buf_8`` buffers
behind an early root mux until that group is within 0.04 ns of the latest
(``clock_balance_*``, kept from later repairs, ten at most). Each group's tree
is held to 0.15 ns of skew and spends none on timing. With 0.4 ns and 0.2 ns of
useful skew (run p12) the SRAM clock pins came 0.27 ns ahead of their flops and
the routed skew over ``clk`` was 0.521 ns. In the 52.4% plan the routed skew
over ``clk`` was 0.236 to 0.241 ns (runs p13, p14); in the one-column plan it
was 0.46 to 0.49 ns at the slow corner (runs o2 to o5, p17 to p20), close to
the limit (``make check-clocks``), since routing moved the groups apart
again. The routed repair therefore balances the groups once more on the
extracted wires at the slow corner. It first gives each root mux without a
balance buffer one, because a mux that drives its tree's first wire itself is
slow, and then adds a buffer to each group that is more than 0.06 ns early,
about half a buffer's delay. In run p21 that took the skew over ``clk`` to
0.286 ns at the slow corner and 0.131 ns at the fast one
(``runs/16_routed_clock_balance.rst``).

Pins
~~~~

Pins stand on Metal3 on the west and east edges and on Metal4 on the south
edge, at least one track apart (0.42 um on Metal3, 0.48 um on Metal4), and at
least 50 um from the corners. The west edge beside the capture macros is
closed to pins. The north edge carries only supply taps.

==================  ======  =====================================  ========================
Edge                Pins    Ports                                  Where (p17, placed)
==================  ======  =====================================  ========================
West                48      ``dm_*``                               y = 1,037 to 1,106 um,
                                                                   in the capture channel
East, north half    67      ``rs_*``                               y = 1,077 to 1,105 um
East, south half    100     ``ahb_*``, ``hclk``, ``hresetn``       y = 51 to 1,077 um
South, middle       2       ``clk``, ``scan_clk``                  x = 1,623.8 and
                                                                   1,626.2 um
South               54      ``rst_n``, ``test_mode``,              x = 51 to 3,181 um
                            ``scan_en``, ``scan_in``,
                            ``scan_out``, ``mbist_*``
==================  ======  =====================================  ========================

The east pins stand beside the banks, across the 160 um channel, and the
result stream's pins gather at the lower end of the north half, nearest the
core's middle.

Power grid
----------

The block has one supply pair, VDD and VSS. The SRAMs' ``VDDARRAY!`` is on
VDD. ``flow/pdn.tcl`` builds the grid with the settings of
``flow/settings/power.tcl``.

=========  ===========  =======  ========================  ===========  ==================================
Layer      Direction    Width    Pitch                     Resistance   Use
=========  ===========  =======  ========================  ===========  ==================================
TopMetal1  north-south  12.0 um  40 um a net, VDD and VSS  1.75         One strap of each net every 40 um
                                 20 um apart               mOhm/um      over the whole core height, SRAMs
                                                                        included
Metal5     east-west    3.0 um   22.68 um (six rows) a     34 mOhm/um   Over the SRAMs only, crossing
                                 net                                    their Metal4 supply pins
Metal1     east-west    0.44 um  every row boundary        0.31 Ohm/um  Cell rails, stacked to every
                                                                        TopMetal1 strap of their net
=========  ===========  =======  ========================  ===========  ==================================

The resistances follow from the sheet resistances in the kit's LEF (0.021,
0.103 and 0.135 Ohm/sq). Where TopMetal1 crosses Metal5 a 27-cut TopVia1
array joins them (0.15 Ohm). A rail stack has two cuts a level, about 42 Ohm
in all (two 20 Ohm cuts on each of Via1 to Via4, two 4 Ohm TopVia1 cuts),
because a stack as wide as the strap would block Metal2 to Metal4 under every
strap. The SRAM strips block only Metal1 to Metal4, so the TopMetal1 straps
pass over them at full pitch. Run p4 has Metal5 straps only over the macros
(131 VDD and 134 VSS pieces in its grid), so in the logic the TopMetal1 straps
are joined to each other only through the rails and their stacks.

The supply enters at five taps per rail on each of the north and south edges,
where the chip's TopMetal2 lands. Each tap is the TopMetal1 strap nearest to
the middle of one fifth of the core width, carried to the die edge and ending
in a 10 um pin. VDD taps are at x = 352.16, 992.16, 1,632.16, 2,272.16 and
2,912.16 um, and VSS taps at 332.16, 972.16, 1,612.16, 2,252.16 and 2,892.16
um (``power_taps.txt`` of p17). A tap may stand on a strap that crosses a
macro at the edge: the strap feeds the rows below the macro. Keeping taps off
such straps (run o2) crowded three north taps together and raised the shift
drop from 1.758% to 2.024%. Nothing is drawn on TopMetal2.

The straps were 8 um wide up to run o3. In the 62% core that left the shift
workload at 1.758% on VDD, most of it along the straps from the taps (a mean
drop of 14.5 mV against the worst 21.1 mV); 12 um straps took it to 1.360%,
and 4.5 um Metal5 straps in place of 3 um only to 1.738%
(``runs/14_one_column_at_62.rst``).

IR drop budget
~~~~~~~~~~~~~~

Static drop must stay within 2% per rail at 1.25 times the heavier workload.
Drop is linear in current, so the limit at the workload itself is 2% / 1.25 =
1.6%, which is 19.2 mV at 1.20 V and 17.3 mV at 1.08 V. The drop counts from
the taps. The chip's own drop up to the taps comes on top and is budgeted by
the chip.

The capacity of the grid is estimated from a resistive model of the grid of p4
(its straps, Metal5 pieces, rails cut at the macros, the stacks and crossings
above, and the taps as ideal sources), with the current spread evenly over the
core and drawn at the rails, or at the Metal5 pieces over a macro. It gives a
worst drop of about 105 mV per ampere on VDD and 102 mV on VSS, at the west
edge of the core below the capture macros, where the nearest tap strap is 320
um to the east. A rail can therefore carry about 0.18 A (0.22 W at 1.20 V)
spread evenly before it reaches 1.6%. Most of the drop is the sideways path
through the rails, since 82 of the 87 VDD straps are not tapped. If a workload
needs more, Metal5 straps across the whole core at the same pitch bring the
same model to about 43 mV per ampere (0.45 A). The model leaves out the macros'
internal grid and any local hot spot. It is an estimate of the grid of p4, with 8 um straps, and no run had then
measured either workload on this grid.

=================  =================================================  ==============================
Workload           Activity                                           Judged by
=================  =================================================  ==============================
Functional         All lanes training at full rate                    Sign-off, against 1.6%
Shift              ``scan_clk`` at 20 MHz, half the flops toggling    ``scripts/ir_shift.tcl``, on
                   each cycle, every clock pin two edges a cycle      the placed or routed layout
=================  =================================================  ==============================

The shift script feeds each rail only from its ten TopMetal1 taps and fails
when a tap is missing, a cell's supply pin is off VDD or VSS, or the analysis
caps the asked activity on any register output or clock pin. It reports the
drop at the workload and at 1.25 times, against 1.6% and 2%.

Constraints
-----------

The block is timed in four sign-off modes, each read from its own SDC file in
``constraints/``. The layout flow reads a fifth file that times functional and
test operation together. The mode files set their case analysis and then
source the shared files, so that each setting is written once.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``peq_func.sdc``               Functional mode
``peq_bist.sdc``               Memory BIST mode
``peq_shift.sdc``              Scan shift mode, with the staggered group clocks
``peq_capture.sdc``            Scan capture mode
``peq_flow.sdc``               Placement, clock tree and routing
``peq_common.sdc``             Derates, driving cell, load and fanout limit
``peq_functional.sdc``         ``clk`` and ``hclk``, functional port budgets, core reset,
                               crossings
``peq_scan.sdc``               ``scan_clk``, ``scan_in``, ``scan_out`` and ``scan_en``
``peq_tester.sdc``             Functional ports under the tester in shift and capture
``peq_scan_idle.sdc``          ``scan_in`` and ``scan_out`` in functional and BIST modes
=============================  ==============================================================

Modes
~~~~~

=========  ==================================================  ===============================
Mode       Case analysis                                       Clocks
=========  ==================================================  ===============================
func       test_mode=0, scan_en=0, mbist_en=0, scan_clk=0      clk, hclk
shift      test_mode=1, scan_en=1                              scan_clk, scan_clk_g0 to _g2
capture    test_mode=1, scan_en=0                              scan_clk
bist       test_mode=0, scan_en=0, mbist_en=1, scan_clk=0      clk, hclk
=========  ==================================================  ===============================

The flow file holds no case analysis. ``test_mode`` and ``scan_en`` stay free,
so that scan paths are timed and get hold repair, and ``clk``, ``hclk`` and
``scan_clk`` are all present.

Clocks
~~~~~~

===============  =========================================  ==========  =============  ============
Clock            Source                                     Period      Setup          Hold
                                                            (ns)        uncertainty    uncertainty
===============  =========================================  ==========  =============  ============
``clk``          port ``clk``                               8.0         0.24 ns        0.05 ns
``hclk``         port ``hclk``                              10.0        0.30 ns        0.05 ns
``scan_clk``     port ``scan_clk``                          50.0        1.5 ns         0.05 ns
``scan_clk_g0``  ``u_clocks.u_root_mux_g0.u_cell/X``        50.0        1.5 ns         0.05 ns
``scan_clk_g1``  ``u_clocks.u_root_mux_g1.u_cell/X``        50.0        1.5 ns         0.05 ns
``scan_clk_g2``  ``u_clocks.u_root_mux_g2.u_cell/X`` and    50.0        1.5 ns         0.05 ns
                 ``u_clocks.u_root_mux_fabric.u_cell/X``
===============  =========================================  ==========  =============  ============

Setup uncertainty is 3% of each period. ``clk`` and ``hclk`` are asynchronous.
The three group clocks exist in shift mode only. They are generated from
``scan_clk`` through the combinational clock path, so with propagated clocks
their latency carries the stagger steps (about 14 ns a step at the slow
corner). The fabric root carries group 2's test clock and is part of
``scan_clk_g2``. In capture mode ``scan_clk`` reaches every root directly and
is not staggered.

Cell and net delays are derated by 5% early and late. All three SRAM macros
have slow, typical and fast views, so no instance needs the larger derate for
a cell with a typical view only.

Port budgets
~~~~~~~~~~~~

In functional and BIST modes the port delays count from the mean clock
arrival at the registers (``at_mean_arrival`` of the sign-off helper), so that
they follow the clock tree once it is built. Every minimum delay is 0.

==========================================  =======  ===========  ===========  =====================
Ports                                       Clock    Input max    Output max   Derivation
==========================================  =======  ===========  ===========  =====================
``dm_*``                                    clk      5.2 ns       5.2 ns       65% of 8 ns
``rs_*``                                    clk      3.6 ns       3.6 ns       45% of 8 ns
``mbist_en``, ``mbist_done``,               clk      4.0 ns       4.0 ns       50% of 8 ns
``mbist_fail``
``ahb_*``, ``hresetn``                      hclk     5.0 ns       5.0 ns       50% of 10 ns
==========================================  =======  ===========  ===========  =====================

The BIST handshake has half the core period on each side. ``mbist_en`` goes
into one register and the two results come straight from registers, so half
the period inside the block is ample for the run from the south edge.
``hresetn`` is released by the fabric in step with ``hclk``, so it is timed
as an AHB input and keeps its recovery and removal checks.

Every input, clocks included, is driven by ``sg13g2_buf_4``, and every port
carries 20 fF. A drive of 4 is what a neighbouring block puts at its edge,
and it is weaker than the drive of 8 that sign-off allows, so input slews are
not flattered. The load stands for a route of about 100 um to a neighbour
(0.17 fF/um in the flow's wire model) and the 3.5 fF input of its buffer,
rounded to 20 fF. The fanout limit of 8 is Liberty's, repeated so that the
flow's repair keeps it.

Scan and tester timing
~~~~~~~~~~~~~~~~~~~~~~

The test controller changes ``scan_in`` 40 ns after each rising edge of
``scan_clk`` and strobes ``scan_out`` 45 ns after it. The inputs therefore
have a delay of 40 ns and the outputs one of 5 ns (the strobe comes 5 ns
before the next rising edge), both against the ``scan_clk`` pin, at which the
tester's edges are defined. In shift and capture the functional ports follow
the same tester timing.

``scan_en`` changes only while ``scan_clk`` is held low, at least 35 ns after
its last falling edge and at least 15 ns before its next rising edge. It is
given an arrival 35 ns after a rising edge. This keeps the 15 ns setup window
before the next rising edge exactly, and it lies earlier than any real
change, so the hold check is on the safe side. Shift and capture hold
``scan_en`` by case analysis, so the rule is timed in the flow.

Exceptions
~~~~~~~~~~

=====================================================  =============  ==================================================
Exception                                              Modes          Reason
=====================================================  =============  ==================================================
Case analysis on ``test_mode``, ``scan_en``,           all four       Each mode is one setting of the test pins, as
``mbist_en``                                                          the mode table gives.
``set_case_analysis 0`` on ``scan_clk``                func, bist     Outside test the scan clock reaches only the idle
                                                                      stagger gate and the unselected side of the root
                                                                      muxes.
``set_max_delay 8.0 -ignore_clock_latency`` and        func, bist,    ``rst_n`` is asserted asynchronously and
``set_false_path -hold`` from ``rst_n``                flow           released only through the reset synchronizers
                                                                      on ``clk`` and ``hclk``, so it has a bound of
                                                                      one ``clk`` period (the shorter of the two) in
                                                                      place of a budget, and no removal check.
``set_max_delay 8.0 -ignore_clock_latency`` and        func, bist     Outside test ``scan_in`` reaches only scan flop
``set_false_path -hold`` from ``scan_in``                             ``SCD`` pins that ``scan_en`` deselects, and the
                                                                      tester holds it still, so it has a bound of one
                                                                      ``clk`` period and no hold check. ``scan_out``
                                                                      is held low by ``test_mode`` at its gate and has
                                                                      a delay of 0.
``set_max_delay 10.0 -ignore_clock_latency`` and       func, bist,    Every signal from the core to the fabric passes
``set_false_path -hold`` from ``clk`` to ``hclk``      flow           a synchronizer or is held until a synchronized
                                                                      flag qualifies it. The bound is one period of
                                                                      the destination clock.
``set_max_delay 8.0 -ignore_clock_latency`` and        func, bist,    As above, from the fabric to the core.
``set_false_path -hold`` from ``hclk`` to ``clk``      flow
Generated clocks ``scan_clk_g0`` to ``_g2``            shift          Each group root is a clock of its own, so that
on the root mux outputs                                               skew is judged within a group.
``set_false_path -hold`` from ``scan_clk_g0`` to       shift          A shifting scan flop takes ``SCD`` and ignores
the ``D`` pins and macro BIST pins of groups 1                        ``D``, although the cell library checks ``D``
and 2, and from ``scan_clk_g1`` to those of                           whatever ``SCE`` holds, and test mode masks every
group 2 (``*_BIST_EN`` and ``*_BIST_CLK`` aside)                      macro's read data ahead of its register. So these
                                                                      pins need not hold for an earlier group's edge,
                                                                      one or two stagger steps before their own. No
                                                                      chain leaves its group, so no ``SCD`` path is
                                                                      released, and setup stays timed.
``set_clock_groups -logically_exclusive``,             flow           Each root mux passes a functional clock or the
``clk`` and ``hclk`` each against ``scan_clk``                        scan clock, never both.
``set_disable_timing -from A1 -to X`` on               flow           With ``scan_en`` free, ``scan_clk`` would reach
``u_clocks.u_shift_mux_g1.u_cell`` and ``_g2``                        groups 1 and 2 both directly and through the
                                                                      stagger steps, and paths between groups would
                                                                      show up to 28 ns of hold miss that no shift
                                                                      sees. The steps are common to launch and capture
                                                                      within a group and no chain leaves its group, so
                                                                      the flow times shift unstaggered, and the shift
                                                                      mode times the stagger at sign-off.
=====================================================  =============  ==================================================

Timing budgets
--------------

Every figure in this section is at the slow corner (1.08 V, 125 C) with the 5%
late derate on cells, unless a row says otherwise. The core period less 3%
setup uncertainty leaves 8.00 - 0.24 = 7.76 ns.

The figures come from the kit's own Liberty files (``libs.ref``), which
synthesis, the layout flow and sign-off all read. The open flow platform
carries copies of an older revision, whose standard cells are faster: on the
routed layout of run p13 they read 0.3 ns less delay on a lane's side multiplier
path. Wires are extracted with the kit's nominal rules. Sign-off times the slow
corner with 1.12 times their capacitance and the fast corner with 0.88 times,
and the flow's last routed repair aims at the same corners. That repair asks
0.35 ns of setup margin, because sign-off reads up to about 0.24 ns more delay
than the flow on paths whose stages drive slow edges (1.1 to 1.25 ns), and it
buffers every net that its own routing leaves over the flow's 1.8 ns slew
limit (run p20, ``runs/15_routed_slew_and_margin.rst``).

SRAM reads
~~~~~~~~~~

Each wrapper (``peq_sram_1p_512x64.sv``, ``peq_sram_2p_256x32.sv``,
``peq_sram_2p_512x32.sv``) registers the macro's read data right at the macro,
behind one gate that masks it in test mode. A read path is therefore the
macro's clock to output, that gate, the wire and the register's setup, with
no logic. Clock to output is taken from each macro's slow Liberty at a clock
slew of 0.19 ns and a load of 5.1 fF (both table points), the larger of rise
and fall.

===============================  ==========  ==========  ==========
ns                               512x32      256x32      512x64
===============================  ==========  ==========  ==========
Clock to output                  6.62        5.33        6.48
With the 5% derate               6.95        5.60        6.81
Left of 7.76 ns                  0.81        2.16        0.95
Masking gate and setup           0.45        0.45        0.45
Left for wire and clock skew     0.36        1.71        0.50
===============================  ==========  ==========  ==========

The gate is one two-input cell (0.15 ns with the derate) and the setup is that
of ``sg13g2_sdfrbpq_1`` (0.30 ns at a data slew of 0.07 ns). The capture and
store reads keep only 0.36 and 0.50 ns, so their registers must sit beside the
macro's pins and must not take their clock much earlier than the macro. The
floorplan keeps 30 um bands beside the store pins for these registers. You
cannot add logic between a macro and its register.

The macros' inputs are easier for setup. The largest input setup is 0.45 ns
(``*_MEN``), so after a register's clock to output (0.41 ns with the derate)
6.90 ns remain for logic and wire. Hold is the harder side. The macros ask up
to 0.94 ns of hold on ``*_DIN`` (512x64) and 0.84 ns on ``*_ADDR`` at the slow corner
and the same slews (0.28 and 0.34 ns at the fast one), against a shortest
register clock to output of 0.36 ns with the early derate. A register that
drives a macro input directly therefore needs 0.5 to 0.63 ns of hold delay at
the slow corner, which the hold repair adds and which counts against the 2%
limit on hold buffers.

Ports
~~~~~

The port delays of *Port budgets* count from the mean clock arrival at the
registers. Insertion delay is therefore no part of a budget, but a port
register's own offset from the mean is.

==================  ===============================  ===================================================
Ports               Inside the block                 Path inside
==================  ===============================  ===================================================
``dm_*`` inputs     8.0 - 5.2 - 0.24 = 2.56 ns       Route from the west edge and the register's setup
                                                     (about 0.3 ns). ``dm_valid`` also passes one AND
                                                     with the registered ``dm_ready``.
``dm_ready``        2.56 ns                          Clock to output of its register (0.41 ns) and the
                                                     route to the pin
``rs_*``            8.0 - 3.6 - 0.24 = 4.16 ns       Outputs come straight from registers. ``rs_ready``
                                                     feeds the sequencer's beat logic.
``ahb_*``           10.0 - 5.0 - 0.30 = 4.70 ns      Outputs come straight from registers. Inputs feed
                                                     the address-phase decode.
``mbist_*``         8.0 - 4.0 - 0.24 = 3.76 ns       One register each
==================  ===============================  ===================================================

The demodulator budget is the tight one. Of the 2.8 ns that 65% leaves, the
uncertainty and the setup take about 0.55 ns, and the 5% derate on the
register's own clock path (about 0.15 ns at 3.0 ns of insertion) comes off
too, so about 1.8 to 2.0 ns remain for the
route from the pin and for an early clock at the register. Every ``dm_*``
input therefore goes straight into a register in ``u_capture``, and the pins
stand in the capture channel at mid-height so that these registers can sit
next to them.

Stagger step
------------

In shift, group g's clock is ``scan_clk`` delayed by g stagger steps
(``u_clocks.u_step1`` and ``u_step2``). Step 1 is a chain of 24
``sg13g2_dlygate4sd3_1`` cells and step 2 a chain of 25 (``peq_delay_line.sv``),
fed through the clock gate ``u_stagger_gate`` (``sg13g2_slgcp_1``) and read
through the shift muxes (``sg13g2_mux2_2``). The step has a floor and a
ceiling:

* Floor, fast corner. Group edges must stay at least 5 ns apart at the flops.
  The later group's path (step, mux, root mux and tree) takes the 5% early
  derate and the earlier group's path (mux, root mux and tree) the 5% late
  derate, and the trees may differ by 0.5 ns. With muxes of 0.09 ns and a
  tree of T below the root, the separation is 0.95 x step - 0.1 x T - 0.52 ns.
  For T = 1.0 ns, which is about 2.2 ns at the slow corner, a step must be at
  least 5.93 ns. Step 2 alone separates groups 1 and 2, so it sets the floor.
* Ceiling, slow corner. ``scan_en`` may change 35 ns after the last falling
  edge of ``scan_clk``. By then that edge must have passed the gate, both steps
  and group 2's shift mux, or the mux would cut group 2's last pulse short.

The step is summed stage by stage from the fast (1.32 V, -40 C) and slow
Liberty, each stage's output slew feeding the next stage. Each stage drives
the next stage's input (1.60 fF fast, 1.42 fF slow) and its wire at
0.145 fF/um, the flow's clock wire model. The last stage of each step also
drives its shift mux, and that of step 1 drives step 2. Delays are in ns, for
24 stages. A 25th stage adds 0.24 ns at the fast corner and 0.60 ns at the slow
one.

=====================================  =========  =========  =========  =========
Load a stage, 24 stages                Fast rise  Fast fall  Slow rise  Slow fall
=====================================  =========  =========  =========  =========
Next input only                        5.86       5.98       13.49      14.27
Next input and 10 um of wire           5.97       6.10       13.79      14.55
Step 2 as placed in p4 (4 to 28 um)    5.91       6.04       13.63      14.39
Step 1 as placed in p4 (12 to 183 um)  6.27       6.42       14.56      15.27
=====================================  =========  =========  =========  =========

=========================================  ==========  ==========  ==========
Check                                      Limit       Value       Margin
=========================================  ==========  ==========  ==========
Floor, step 2 of 25 stages with no wire    5.93 ns     6.10 ns     0.17 ns
(rise)
Floor, step 2 of 25 stages placed as in    5.93 ns     6.15 ns     0.22 ns
p4 (rise)
Ceiling, last falling edge through the     35.0 ns     32.4 ns     2.6 ns
gate (0.27), both steps as placed (15.27
and 14.39 + 0.60) and the mux (0.32),
with the 5% late derate
=========================================  ==========  ==========  ==========

Step 2 had 24 stages in run p4. There the project's clock check
(``make check-clocks``) measured the edges of groups 1 and 2 at their flops
5.13 ns apart at the fast corner, against the 5 ns limit, so step 2 got its
25th stage. At the slow
corner group 2's rising edge reaches its flops about 34 ns after ``scan_clk``
(31 ns through the gate, both steps and two muxes with the derate, and at
most the 3.0 ns insertion delay of a tree). ``scan_in`` changes at 40 ns, so
the first flop of a group 2 chain holds by about 6 ns, and ``scan_out``,
strobed at 45 ns less 1.5 ns of uncertainty, leaves about 9 ns for the last
flop's output to reach the south edge. Sign-off times all of these in the shift
mode.
