Padded array reads in the gain unit (not taken)
===============================================

The reference synthesis of the equivalence check warns that
two reads in ``rtl/peq_gain.sv`` can pass the end of their arrays:
``lane_word`` is read with a three-bit lane counter over six lanes, and
``shift`` with a five-bit column counter over 24 columns. Both counters are
reset and wrap at the last entry, so no reachable state reads past the end,
but the RTL gives x there and the proof of the synthesis netlist needs
``golden_x: dont_care``. Trial ar1 reads both arrays through views padded with
zero entries, from commit ``041d8b6`` (the flow of ``fbe3c28``):

.. code-block:: systemverilog

   logic [43:0] lane_word_read [2 ** LANE_BITS];

   for (genvar i = 0; i < 2 ** LANE_BITS; i++) begin : gen_word_read
     if (i < LANES) begin : gen_lane
       assign lane_word_read[i] = lane_word[i];
     end else begin : gen_pad
       assign lane_word_read[i] = '0;
     end
   end

with ``shift_read [32]`` built the same way from ``shift [24]``, and
``lane_word_read`` and ``shift_read`` in place of ``lane_word`` and ``shift``
at every read by a counter (``step_value``, ``stream_q_i``,
``stream_q_q``, ``v_i``, ``v_q`` and the exponent of ``mac2``). The bench
passed unchanged (212 cycles a symbol, 27,187 a burst), the same four mutants
survived (``signoff run --only bench,mutants``), and the reference's findings
came out empty.

Clock trees
-----------

Synthesis gave 147,161 cells against 146,880. From there the tree builder
chose differently. In p21 the leaves of the trees are inverters, 2,027 of the
2,303 of them ``sg13g2_inv_4``. In ar1 1,347 of 2,379 leaves are
``sg13g2_buf_4``, and two of the three core trees came out two levels deeper. The group balance then brings every group to the latest
one, so the whole of ``clk`` moved about 0.4 ns later, and the insertion delay
reached 3.086 ns at the slow corner against the 3.0 ns limit::

   FAIL func slow clk insertion: mean 2.900 ns, max 3.086 ns, limit 3.000 ns
   PASS func slow clk skew: 0.312 ns (2.774 to 3.086 ns), limit 0.500 ns

Trial ar2 is ar1 with the leaf cells held to ``sg13g2_inv_4``
(``-sink_clustering_buffer`` of ``clock_tree_synthesis``, from the tree
stage on). Its trees are the shortest so far, but the eight store macros and
their read registers no longer come out together: the clock pins of store
macros 4 to 7 arrive at 2.42 to 2.46 ns, the latest sinks of ``clk``, while
their read registers take their clock about 0.45 ns earlier through another
branch. With the 5% derates that left the store reads 0.19 ns short at the
slow corner::

   u_store.gen_macro[4].u_sram.u_macro/A_CLK       2.44 ns (late)
   u_store.gen_macro[4].u_sram.read_data[12]/CLK   1.80 ns (early, 0.17 ns given back as common path)
   slack (VIOLATED)                                -0.19 ns

Trial ar3 is ar1 with the tree builder held to the cell kinds of p21's trees,
inverters of every size and ``sg13g2_buf_8`` and ``sg13g2_buf_16``
(``-buf_list``), so that no leaf can be a small buffer. Its trees came out as
deep as p21's and its insertion within the limit (2.897 ns), but the routed
repair left a lane's side multiplier path (``qmax_ready`` to
``side_product[38]``) and a capture buffer read short by up to 0.049 ns at
the slow corner, with 11 paths and 0.14 ns in all below zero.

=======================================  ===============  ===============  ===============  ===============
Figure                                   p21              ar1              ar2              ar3
=======================================  ===============  ===============  ===============  ===============
Synthesized cells                        146,880          147,161          147,161          147,161
Leaf cells of the trees                  2,303, of them   2,379, of them   2,641, all       2,464, of them
                                         2,027 inv_4      1,347 buf_4      inv_4            2,227 inv_4
Core trees, root mux to sinks            1.35 to 1.73 ns  1.32 to 2.12 ns  1.21 to 1.30 ns  1.46 to 1.64 ns
(tree stage, estimated)
Group means after the routed balance     2.44 to 2.48 ns  2.86 to 2.91 ns  2.11 to 2.16 ns  2.63 to 2.69 ns
clk insertion, slow, mean and max        2.475, 2.646 ns  2.900, 3.086 ns  2.148, 2.489 ns  2.677, 2.897 ns
clk skew, slow                           0.286 ns         0.312 ns         0.486 ns         0.421 ns
Flow setup, slow (C)                     +0.136 ns        +0.042 ns        -0.190 ns        -0.049 ns
Flow hold, fast (C)                      +0.096 ns        +0.092 ns        +0.083 ns        +0.094 ns
Global route, gcell edges over capacity  0                1                1                1
Router violations                        0                0                0                0
=======================================  ===============  ===============  ===============  ===============

The clock figures come from ``make check-clocks``, the slacks from
``eco_report.txt``, and the macro arrivals from the extracted layout at the
slow corner with the capacitance scaled by 1.12. No trial went to sign-off.

Outcome
-------

No trial is taken. The RTL stays as frozen at ``54413ff``, and the
padded reads stay listed in the README as a weakness of the RTL and of the
equivalence proof. The trials show that the 0.354 ns of margin that p21 leaves
to the 3.0 ns insertion limit rests on the tree builder's choice of leaf cells,
which a change of a few hundred cells in the netlist moved by 0.4 ns. Holding
the leaves to inverters does not by itself keep each SRAM's clock pin with its
read registers, and with the cell kinds of p21 held, the same netlist still
missed setup by 0.049 ns in the flow. The worst setup paths of p21 at the slow
corner, the SRAM reads and the lanes' multiplier paths, keep 0.1 to 0.2 ns, so
a new placement and tree can fall on either side of zero. ``make ci`` now
holds a new layout to both limits, through its slack gate and ``make checks``.
