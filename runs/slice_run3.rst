The slice's third run, at 52%
=============================

The second run signed off at 55.6% utilization against the plan's 52 +/- 1%. The third
run carries the last RTL changes (42 store-queue flops fewer, the port's repeat of the
store limit clamp gone), an outline sized for 52% on the routed slice, and the port
budgets moved by the rebudget (the budget table). It was built with ``make slice-final``
on ten threads, and its route stage ran three times before it closed.

Outline
-------

The outline came from the growth of the standard cell area from synthesis to the final
layout, measured on the four routed slices before it (the specification, section
Floorplan): 1.367 to 1.374, 1.370 on average. The new RTL synthesized to 2,193.8 um2 of
standard cells (5,002.8 um2 with the SRAMs, 12,971 cells, 4,791 flops). The outline of
144.72 x 88.56 um with a notch of 48.384 x 21.6 um has 11,272 um2 of L-shaped core and
was expected to give 51.8%.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - outline (um)
     - 139.968 x 86.4
     - 144.72 x 88.56
   * - L-shaped core (um2)
     - 10,601
     - 11,272
   * - standard cells at synthesis, Yosys (um2)
     - 2,226.3
     - 2,193.8
   * - standard cells, final layout (um2)
     - 3,058.2
     - 3,023.6
   * - growth
     - 1.374
     - 1.378
   * - hold buffers, final
     - 1,154
     - 1,152
   * - taps
     - 882
     - 918
   * - utilization, ``make targets``
     - 55.6%
     - 52.0%

The growth came out a little above the four earlier runs, and the result stays at the
middle of the band.

Route stage
-----------

The first try put early budgets of -20 ps on the lane inputs and -10 ps on
``spine_prd_*``, and the clock tree stage ended at -74.2 ps at SS with 3 hold buffers
on most lane data inputs. It was stopped there and the early budgets stayed at 0 ps (the
budget table gives the cause). The second try's clock tree stage ended at +5.0 ps at SS,
but its route stage still took the data inputs 10 ps early for its hold repair, and the
third buffers came back on the lane inputs::

    slow: setup -75.5 tns -916.0 hold -2.4     (global route)
    slow: setup -77.0 tns -911.4 hold 10.5     (after the repair rounds)
    slow: setup -80.3 tns -943.1 hold 11.6     (final stage, routed)

The lane data registers clock about 58 ps after the registers' mean arrival at FF and 30
ps before it at SS, so the hold buffers sized at FF cost three times their FF delay at
SS. A replay of the stage's first rounds from the same tree, with the lane inputs at 0
ps, ended at +5.5 ps at SS with no third buffer, and the stage now keeps the 10 ps only
on the spine's data inputs. The third try's routed slice then read -22.0 ps at SS, on one
path from the bank 0 read select (a flop driving an inverter of fanout 31 into the read
data AND-OR) to ``spine_srd_data[58]``, and -0.9 ps of hold at FF on two scan hops from
lane output registers.

Swap stage
----------

A new stage between the route and the final stage (``make slice-swap``) mends the last
misses by threshold voltage alone, as the top's swap stage does: a faster flavour on
setup paths (``repair_timing -sequence vt_swap``) and a slower flavour on the launching
flop of a hold miss where its setup keeps 30 ps. The swaps go into a copy of the routed
database read outside the session, and the stage counts the routed nets in it (``make
slice-swap-fails`` shows the count failing on a copy with one net's wire taken off)::

    slow: setup -22.0 tns -22.0 hold 11.3
    fast: setup 182.4 tns 0.0 hold -0.9
    slow: setup 7.4 tns 0.0 hold 12.3
    fast: setup 182.4 tns 0.0 hold 3.4
    swap: 4 cells to another flavour, 2 of them launching flops for hold; 15728 nets routed

Sign-off
--------

``signoff run signoff/vlsu_slice.toml --record -j 4`` took 23 minutes beside the top's
build and ended SIGNOFF FAIL with 27 checks passed and one failed::

    FAIL  clocks       8 of 10 items passed, 683 s
            fail slew/func/TT: 75.559 ps (at most 60), u_port.st_data_in[20]$_DFF_P_/CLK; 36 of 4791 pins over

Setup is +8.4 / +122.7 / +182.4 ps at SS / TT / FF and hold +13.2 / +9.7 / +3.4 ps, in
both modes; drop 0.27%, power 33.0 mW, 0 router and 0 deck markers, and the die goal
(12,816 um2, at most 13,000) passes. The 36 pins are lane data registers on leaf
``clkbuf_7_2_0_clk_regs``, whose 13 sinks spread 52 um west of it to the lane edge. The
clock tree stage's far-register move had sent registers to the nearest leaf with room,
and here the nearest was still that far. The fix splits a leaf whose sinks lie over 40 um
from it: the far sinks get a copy of the leaf, fed from its input and placed at their
centre (flow/slice/cts.tcl).

A build of the fix from the third run's placement split 8 leaves. Its first sign-off
found the 8 new nets without parasitics, since the net and its buffer shared one name
and SPEF maps both to one index; the net now takes a name of its own. A first swap stage
on that build crashed when a swap freed the timer's paths in its hold loop, and now
reads the launching flops out before it swaps. The build's final stage then read setup
+7.1 ps at SS and hold +0.6 / +3.9 ps at SS / FF, after 4 hold swaps. Its sign-off, and
so its clock slew, was not run in this pass.

Not checked
-----------

- The hold buffer record's at-cause fixes (chain refill by clock gate tree, slower
  launching flops on scan hops, a smaller repair margin on the scan inputs) were not run;
  about 60 um2 of the 116 um2 of hold buffers could go, and utilization would fall by
  about half a point.
- The tree's corner skew between gated and ungated registers, which set the lane
  inputs' hold buffers, was not changed.
