Padded array reads in the gain unit (not taken)
===============================================

The reference synthesis of the equivalence check (``gatesyn ref``) warns that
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

=======================================  ===============  ===============  ===============
Figure                                   p21              ar1              ar2
=======================================  ===============  ===============  ===============
Synthesized cells                        146,880          147,161          147,161
Leaf cells of the trees                  2,303, of them   2,379, of them   2,641, all
                                         2,027 inv_4      1,347 buf_4      inv_4
Core trees, root mux to sinks            1.35 to 1.73 ns  1.32 to 2.12 ns  1.21 to 1.30 ns
(tree stage, estimated)
Group means after the routed balance     2.44 to 2.48 ns  2.86 to 2.91 ns  2.11 to 2.16 ns
clk insertion, slow, mean and max        2.475, 2.646 ns  2.900, 3.086 ns  2.148, 2.489 ns
clk skew, slow                           0.286 ns         0.312 ns         0.486 ns
Flow setup, slow (C)                     +0.136 ns        +0.042 ns        -0.190 ns
Flow hold, fast (C)                      +0.096 ns        +0.092 ns        +0.083 ns
Global route, gcell edges over capacity  0                1                1
Router violations                        0                0                0
=======================================  ===============  ===============  ===============

The clock figures come from ``make check-clocks``, the slacks from
``eco_report.txt``, and the macro arrivals from the extracted layout at the
slow corner with the capacitance scaled by 1.12. Neither trial went to
sign-off.

Outcome
-------

Neither trial is taken. The RTL stays as frozen at ``54413ff``, and the
padded reads stay listed in the README as a weakness of the RTL and of the
equivalence proof. The trials show that the 0.354 ns of margin that p21 leaves
to the 3.0 ns insertion limit rests on the tree builder's choice of leaf cells,
which a change of a few hundred cells in the netlist moved by 0.4 ns, and that
holding the leaves to inverters does not by itself keep each SRAM's clock pin
with its read registers. A netlist change after this point therefore needs the
clock check and the SRAM read paths looked at before its routed repair.
