Closure at sign-off
===================

The planned clock tree (``19_planned_clock_tree.rst``) met the insertion limit
on both netlists, but sign-off still read the padded netlist below zero. Runs
t6 to t10 took the flow from there to a layout that sign-off passes. Each ran
from a clean build of the commit under trial on both netlists: the padded one
(b), which the RTL now gives, and p21's (a), from the RTL before the padded
reads. Sign-off items were run with ``--only`` on the padded netlist.

t6, routed slew limit
---------------------

t6 holds the routed repairs to 1.0 ns of slew, after t5's BIST enable path read
-0.215 ns at sign-off behind 1.44 ns slews. The flow read +0.088 ns, and
sign-off failed on two new items::

   fail setup/func/slow_1p08V_125C: -0.005185 ns, u_store.gen_macro[5].u_sram.u_macro/A_DOUT[8]
        to u_store.gen_macro[5].u_sram.read_data[8]$_SDFF_PP0_/D
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_store.gen_macro[4].u_sram.u_macro/A_BIST_MEN
        0.4057 ns (at most 0.38)

The flow read the same read path at +0.096 ns. Its launch clock came 0.116 ns
earlier than at sign-off and its wire to the read register, 540 um, took
0.087 ns less. The flow extracted with the cut resistances of the platform's
RC file, 2 ohm a via, where the tech LEF and sign-off give 20 ohm (22 ohm for
contacts). Extracted again in the flow session with the LEF's values, the
path read -0.01 ns. The flow now gives the cut layers the LEF's resistances
before each extraction (``use_lef_cut_resistances`` in ``flow/stage.tcl``).
The two BIST enable pins hang on one ``sg13g2_buf_16`` net across two SRAMs,
and the slew mend had buffered it at its driver, which cannot shorten the
wire. It now buffers a slow far end at its loads.

t7, extraction as at sign-off
-----------------------------

With the LEF's cut resistances the flow and sign-off agreed to the
picosecond: -0.053 ns on store SRAM 4's read path in both. Sign-off's slew
check then failed on 13 reset pins of store SRAM 6's read registers, at up to
2.821 ns against 2.507 ns. They were tied high through a buffer tree 54 cells
deep that the repairs had drawn from one ``sg13g2_tiehi``. The flow's timer
holds a tied net constant and checks no slew on it, so only sign-off saw it.
The placement stage now gives each tied pin its own tie cell one micron away
(16,315 ``sg13g2_tiehi`` and 818 ``sg13g2_tielo`` on the padded netlist).

The read paths themselves had two causes. The read registers of store SRAM 5
stood 540 um from its outputs, placed by their fan-out, and each SRAM port's
clock came up to 0.22 ns after the registers that capture its 6.8 ns read,
because its copy of the nearest read register leaf hangs on a branch of the
tree that the other 63 registers do not share.

t8, read registers at the SRAM outputs
--------------------------------------

The first placement and the placement stage put each SRAM's read registers,
and the gate before each, just outside the halo in front of the data output
they capture (1,920 cells). Store SRAM 4's read path was left at -0.018 ns,
with its clock still 0.22 ns late, and the BIST enables of store SRAMs 6 and 7
fell to -0.270 ns through four delay cells that the hold repair had put on the
shared enable net for the nearer SRAMs.

t9 and t10, SRAM clocks ahead of their read registers
-----------------------------------------------------

t9 tapped each SRAM port's clock up to two levels above its leaf's parent,
through an even number of inverters. The padded netlist met setup by
0.205 ns and hold by 0.086 ns in the flow, p21's by 0.282 and 0.067 ns, and
sign-off's slack and electrical items passed. The lead came to as much as
0.70 ns, and ``make check-clocks`` failed the skew over ``clk`` at 0.698 ns
(1.730 to 2.428 ns), since the SRAM pins count as sinks of the domain. t10
taps one level above, with a copy of the leaf where that level's cell is a
buffer and an ``sg13g2_buf_4`` where it is an inverter.

Sign-off's extraction left one net of t9, ``_043331_`` (an ``sg13g2_nor2b_2``
driving five inverters), with two parts that no resistor joins. The flow's own
extraction of the same database joins them, and so did the same commands run
single-threaded and on seven threads in the layout tool.

t10 met setup by 0.095 ns and hold by 0.005 ns in the flow (sign-off +0.169
and +0.007 ns), and sign-off's parasitics passed, but the skew over ``clk``
was 0.515 ns (1.893 to 2.408 ns). The earliest sinks were the lane SRAMs'
clock pins, 1.885 to 1.948 ns, whose read paths had never been short. Sign-off
also failed the slew of two store SRAM pins::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_store.gen_macro[3].u_sram.u_macro/A_BIST_ADDR[5]
        0.8338 ns (at most 0.5952), u_store.gen_macro[6].u_sram.u_macro/A_ADDR[6] 0.5961 ns (at most 0.5952)

The slew mend had gone from 331 nets to 24 and 26 in three rounds and left 63
pins over its limit, since each round's buffers and routes bring new ones, and
a buffer at the middle of loads on several SRAMs could land inside an SRAM and
be legalized far from all of them.

t11, store SRAMs alone
----------------------

t11 leads only the store SRAMs' clocks, places a buffer for several slow
loads at the load pin nearest their middle, and gives the slew mend up to six
rounds. The flow met setup by 0.018 ns and hold by 0.012 ns, ``make checks``
passed with 2.440 ns of insertion and 0.417 ns of skew over ``clk`` at the
slow corner, and sign-off's parasitics and electrical items passed. Its slack
item failed in one mode::

   fail recovery/capture/slow_1p08V_125C: -0.021803 ns (at least 0), rst_n to
        u_gain.h_ring[0][4]$_DFFE_PP0P_/RESET_B; 6 of 3009 endpoints miss, by 0.1026 ns in all

In capture the tester drives ``rst_n`` 40 ns after the mean arrival of
``scan_clk``, so the reset tree has 50 ns less that, the 1.5 ns uncertainty of
``scan_clk`` and the recovery time. It took 7.46 ns through a chain of 40
buffers, mostly ``sg13g2_buf_2`` and five ``sg13g2_buf_1``. The flow times
``rst_n`` by its functional bound of 8.0 ns only.

t12 and t13, the reset bound
----------------------------

t12 bounded ``rst_n`` to 7.0 ns in the flow's constraints. Synthesis reads
them, gave another netlist, and that layout routed with two gcell edges over
capacity and -0.013 ns of setup on a store SRAM's BIST data, so the bound was
taken back. t13 set a 7.2 ns bound in the routed repair alone. The repair
left the netlist exactly as in t11, so the bound did not reach the chain.

t14 and t15, reset tree sizing
------------------------------

t14 sizes every ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_inv_1`` and
``sg13g2_inv_2`` of the tree from ``rst_n`` up to the 4x cell after the slew
mend, 708 of its 780 cells, and routes the 1,362 changed nets again. Setup
rose to +0.047 ns in the flow, but hold fell to -0.003 ns at a store SRAM's
data input, on a net that the second routing had moved. t15 repairs hold
once more after the sizing. The flow then read +0.046 ns of setup and
+0.088 ns of hold, and sign-off's ``slack``, ``electrical`` and
``parasitics`` items passed::

   PASS  electrical   37 of 37 items passed, 637 s
   PASS  parasitics   3 of 3 items passed, 640 s
   PASS  slack        84 of 84 items passed, 642 s
   figures: period_ns=8 setup_slack_ns=0.12409 hold_slack_ns=0.085069

The other sign-off checks and the project's own checks were not run on t15,
and release 1.0 was built from ``ae5331e``, the flow of t13, before t15 had
shown this.

t16, the bound in force
-----------------------

t13's bound never acted: the routed repair set it and then read the flow
constraints again, whose own bound of 8.0 ns on the same paths replaced it.
The required delay at the ``h_ring`` reset pins read 7.74 ns, not 6.94 ns.
t16 sets the bound after that read, on the RTL of release 1.0, and the stage
now stops unless every path from ``rst_n`` is held to it. Before the repair
the routed tree took 7.83 ns against 6.92 ns required, and after it 6.52 ns
against 6.94 ns. Sign-off's ``slack``, ``electrical`` and ``parasitics`` on t16::

   PASS  electrical   37 of 37 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 579 s
   FAIL  slack        84 of 85 items passed, 580 s
           fail pending/recovery/capture/slow_1p08V_125C: nothing fails under the pending row
           peq:slack:recovery/capture/slow_1p08V_125C: remove the row
   figures: period_ns=8 setup_slack_ns=0.14316 hold_slack_ns=0.015972

The one failing item is the pending row of the miss, which was then removed.
t16 needs no sizing of the tree, so t15's change is not in the flow.

Results
-------

===========================================  ==============  ==============  ==============  ==============  ==================
Figure                                       t10, padded     t11, padded     t11, p21's      t15, padded     t16, rel1 RTL  
===========================================  ==============  ==============  ==============  ==============  ==================
Flow setup, slow                             +0.095 ns       +0.018 ns       +0.068 ns       +0.046 ns       +0.075 ns
Flow hold, fast                              +0.005 ns       +0.012 ns       +0.066 ns       +0.088 ns       +0.011 ns
Sign-off setup (all modes)                   +0.169 ns       -0.022 ns       not run         +0.124 ns       +0.143 ns
Sign-off hold                                +0.007 ns       +0.017 ns       not run         +0.085 ns       +0.016 ns
Sign-off electrical                          2 pins over     pass            not run         pass            pass
clk insertion, slow, max                     2.408 ns        2.440 ns        2.696 ns        not run         not run
clk skew, slow                               0.515 ns        0.417 ns        0.313 ns        not run         not run
clk insertion and skew, fast                 1.119, 0.253    1.151, 0.221    1.308, 0.253    not run         not run
Shift stagger, fast, least gap               5.477 ns        5.391 ns        5.221 ns        not run         not run
Hold buffers, share of cell area             1.093%          1.168%          1.593%          not run         not run
Global route overflow, router violations     0, 0            0, 0            0, 0            0, 0            0, 0
===========================================  ==============  ==============  ==============  ==============  ==================

The clock figures are those of ``make checks``. The flow of t11 is that of
the release but for the routed repair's reset bound, which changed no cell
(t13). On p21's netlist it leaves 0.304 ns to the 3.0 ns insertion limit,
against 0.781 ns at t5 (``19_planned_clock_tree.rst``), and on the padded
netlist 0.560 ns. Both keep the 0.3 ns that a later change needs, p21's with
little to spare. Hold at the fast corner and the stagger were not read on
p21's netlist at sign-off.

The change of t15
-----------------

The flow does not use it, since t16 meets recovery without it. It applies
with ``git apply`` from the project root at commit ``ae5331e``, and is kept
here outside the build and CI:

.. code-block:: diff

   diff --git a/flow/eco.tcl b/flow/eco.tcl
   index 90bfd17..52df23c 100644
   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -290,6 +290,63 @@ for {set round 1} {$round <= $slew_mend_rounds} {incr round} {
    }
    puts "Pins over the slew limit at the end: [llength [slew_violators]]"
    
   +# Size up the weak buffers and inverters of the reset tree from rst_n. In capture the
   +# tester's reset has about 7.4 ns to reach the registers, and the repairs, which time
   +# rst_n by its functional bound, left a chain of sg13g2_buf_1 and sg13g2_buf_2 cells
   +# that took 7.46 ns and missed recovery by 0.022 ns at sign-off (run t11).
   +set block [ord::get_db_block]
   +set seen [dict create]
   +set nets [list [[$block findBTerm rst_n] getNet]]
   +set sized {}
   +while {[llength $nets] > 0} {
   +  set net [lindex $nets 0]
   +  set nets [lrange $nets 1 end]
   +  foreach iterm [$net getITerms] {
   +    set inst [$iterm getInst]
   +    set master [[$inst getMaster] getName]
   +    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] \
   +        || ![regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
   +      continue
   +    }
   +    dict set seen [$inst getName] 1
   +    if {[dict exists $reset_tree_sizes $master] && ![$inst isDoNotTouch]} {
   +      lappend sized [list $inst [dict get $reset_tree_sizes $master]]
   +    }
   +    foreach output [$inst getITerms] {
   +      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
   +        lappend nets [$output getNet]
   +      }
   +    }
   +  }
   +}
   +set before [cell_states]
   +global_route -start_incremental
   +remove_fillers
   +foreach entry $sized {
   +  lassign $entry inst master
   +  replace_cell [get_cells [$inst getName]] $master
   +}
   +puts "Reset tree: [dict size $seen] cells, [llength $sized] sized up"
   +detailed_placement
   +filler_placement $fill_cells
   +global_connect
   +check_placement
   +route_changes $before "the reset tree sizing" $build/reset_tree_congestion.rpt
   +read_corner_parasitics reset_tree_after
   +
   +# Repair hold again, since the nets routed again after the sizing can move a hold
   +# path: in t14 an SRAM data input fell to -0.003 ns at the fast corner
   +set before [cell_states]
   +global_route -start_incremental
   +remove_fillers
   +repair_timing -hold -hold_margin $eco_hold_margin
   +detailed_placement
   +filler_placement $fill_cells
   +global_connect
   +check_placement
   +route_changes $before "the last hold repair" $build/last_hold_congestion.rpt
   +read_corner_parasitics last_hold_after
   +
    # Count what the router could not mend
    set drc_report $build/eco_drc.rpt
    drt::check_drc -output_file $drc_report
   diff --git a/flow/settings/route.tcl b/flow/settings/route.tcl
   index 7750de4..fd3873e 100644
   --- a/flow/settings/route.tcl
   +++ b/flow/settings/route.tcl
   @@ -43,6 +43,8 @@ set corner_capacitance {slow 1.12 fast 0.88}
    set corner_setup_margin 0.35
    # Bound of the reset tree from rst_n in the routed repair, for capture mode
    set reset_tree_bound 7.2
   +# Sizes of the reset tree's weak cells after the routed repair
   +set reset_tree_sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4}
    # Slew limit of the routed repairs. Sign-off read a BIST enable path of the padded
    # netlist 0.25 ns slower than the flow, most of it behind an sg13g2_inv_1 that drove
    # 229 fF with a 1.44 ns slew and an sg13g2_buf_2 behind a 0.36 ns one, so that the
