Release 1.1: the top's clock, the lane inputs and hold at its causes
=====================================================================

Release 1.0 (edd50f8) met sign-off at both levels, but its clock and hold repair carried
two faults that chip integration would see. The top's registers clocked 21.7 ps (SS)
and 23.3 ps (FF) before the slices', so a lane input that changes at the block's edge
reached a slice before the slice's own edge, and the top's hold repair at 25 ps padded
every lane input and every scan hop. This record gives the causes as measured on the
release 1.0 build, the fixes, the attempts that did not pay, and the figures before and
after.

Measurements on release 1.0
---------------------------

The release 1.0 build (the slice's fifth run and top run 14, a clean rebuild of edd50f8)
was read with its sign-off data. ``make hold-trace`` traces every hold buffer to the
endpoints it serves, as the record of the slice's hold buffers does, and ``make
lane-inputs`` reads the slice's lane-input registers and hold cells one corner per
session on sign-off's extraction.

The top's clock
~~~~~~~~~~~~~~~

The tree stage padded the stations and the front end to the slices' registers, which it
took as the slice's ``clk`` pin plus the midpoint of the view's ``min_clock_tree_path``
and ``max_clock_tree_path``. Those are the earliest flop at its early arrival and the
latest at its late one, 150.7 and 238.5 ps at SS, midpoint 194.6 ps. The flops' mean
late arrival from ``clk`` is 227.6 ps at SS and 143.2 ps at FF (midpoint 131.7), read from
the same routed slice. Every pad was thus aimed 33 ps short at SS, and the pads were set
at SS alone. After routing, flat timing put the top's registers at a mean of 471.3 ps
(SS) and 293.9 ps (FF) against the slices' 493.0 and 317.2 ps.

The slices also differed among themselves. Slices 0, 1, 4 and 5 clocked 6 to 9 ps
after slices 2, 3, 6 and 7 in extraction, where the tree stage's estimate had them
within 2 ps. The south branch of the trunk carried 12.3 fF of coupling in its 17.7 fF,
the north branch 6.0 of 13.6 fF, beside the crossbar's buses on M5.

Hold buffers
~~~~~~~~~~~~

.. code-block:: text

   slice hold buffers: 1253 in 1131 chains, 126.46 um2
   slice scan hop: 728 buffers, 74.33 um2, 724 chains
   slice input port: 324 buffers, 33.08 um2, 247 chains
   slice SRAM input: 181 buffers, 17.01 um2, 140 chains
   slice scan hops meeting 0 ps without buffers: 592 hops, 592 buffers, 60.44 um2
   top hold buffers: 2452, 178.77 um2
   top scan hop, same leaf: 1314 buffers, 95.79 um2
   top scan hop, leaf to leaf: 372 buffers, 27.12 um2
   top lane input: 699 buffers, 50.96 um2
   top other: 67 buffers, 4.90 um2

At the top, 1,314 buffers sat on scan hops within one clock leaf, which meet hold
unbuffered, and 699 on the lane inputs, both for the global route stage's 25 ps margin.
The loss of hold slack from the global route estimate to the routed top's extraction, on
endpoints under 40 ps at global route, was at most 7.4 ps on scan hops (99th percentile
3.3 ps) and 10.7 ps elsewhere in the mission mode (12.1 ps in the shift mode, 99th
percentile 10.0 ps). In the slice, 592 of the 724 buffered scan hops meet hold at 0 ps
without their buffer. The slice's loss from global route to extraction on scan hops had a
99th percentile of 3.0 ps but reached 10.2 ps on an unchanged path and 16.3 ps on a
changed one, so the slice's 8 ps margin was kept.

The slice's lane inputs
~~~~~~~~~~~~~~~~~~~~~~~

The third run's figures (58 ps late at FF, 30 ps early at SS) no longer held. In the
fifth run, 59 of the 66 lane-input registers hang on six split copies of their leaves,
fed from their parent buffers over 63 to 78 um of wire. They clock 9.7 / 22.6 / 25.8 ps
(min / median / max) after the slice's mean at FF, and 6.1 / 17.6 / 21.9 ps after it at
SS. The parent-to-leaf wire adds 19.5 to 22.9 ps, the leaf-to-register wire little. The
131 hold cells on the lane inputs (two HB4xp67 on 65 inputs, 13.37 um2) give 69 ps at FF
and cost 214 ps at SS on each input (medians). Without them the inputs would miss hold
at FF by 32.5 to 56.3 ps (estimate). Of the median 53 ps that an input needs, the late
register takes 22.6 ps, the derates about 28 ps (the input is launched at the reference
register's early arrival and checked at its register's late one, with nothing shared),
and the uncertainty 8 ps.

Fixes
-----

- The slice's abstract stage writes the flops' mean early and late clock arrival from
  ``clk`` beside each timing view (``vlsu_slice_<corner>_clock.txt``). The top's tree stage
  reads it, and aims at the slices' mean at SS and FF together. A pad at FF gives 0.55 to
  0.67 of its delay at SS, and the slices trailed the top's leaves by two thirds as much
  at FF as at SS, so SLVT BUFx12f pads (the highest ratio, 0.67 measured in place) go
  in one at a time until the next one would leave the larger gap no smaller.
- The top's trunk, taps and the nets to the slices and the stations' roots get a rule of
  twice the spacing.
- The top repairs hold at global route to 12 ps, and the scan hops to 8 ps in a pass of
  their own, from the measured losses above. The lane inputs are left to the slice,
  which holds them against its frozen 0 ps early budget.
- In the slice, each flop that launches a scan hop into another clock gate's tree
  becomes RVT ahead of the tree stage's hold repair where its D pin and its paths keep
  60 ps at SS. 849 flops were swapped and none kept.
- The split copies of the slice's far leaves are fed from the nearest buffer of the
  parent level.

Attempts that did not pay
-------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause
   * - slice: chains visit each clock gate's leaves together (the hop model's 126 hops
       under the margin against 671)
     - global route overflow 57 (51 on M4), wire 228,026 um against 198,524; stopped
     - each chain crossed the slice once for every gate; the model's 11 mm of scan wire
       became 29.5 mm in the route
   * - trial on release 1.0's slice: LVT BUFx4f pads, aimed at both corners
     - at the tree stage the top's registers 10.3 ps after the slices at SS and 7.3 ps
       before them at FF; stopped in its detailed route
     - the pads' delay at FF was 0.57 of that at SS against the 0.67 needed
   * - top run 15: pads added in batches sized by the first pad's step
     - stations 13.0 ps (SS) and 4.9 ps (FF) after the slices at the pads, 15.6 and
       6.3 ps after repair; stopped at the tree stage
     - the first pad of a chain adds less than the later ones, so the batches overshot
   * - top run 16: trunk rule of twice the width and spacing
     - detailed route left 87 violations after eight iterations (rect-only 30 on M4 and
       51 on M5); stopped
     - the kit allows only rectangles of the default width there
   * - slice: far copies fed from the level above their parents
     - flow extraction hold -5.7 ps at FF on ``lane_st_data[47]``; stopped before
       sign-off
     - the six copies' wires loaded ``clkbuf_1_0_0_clk_regs`` with 57.9 fF, which then
       took 63 ps to the next level and made the other lane registers late
   * - slice: far copies fed from the nearest parent-level buffer (kept)
     - lane registers 22.9 ps after the mean at FF (median), 125 hold cells on the lane
       inputs against 131
     - the nearest such buffer is still 60 to 70 um away

The build of a7683f0
--------------------

``make signoff`` ran on a fresh clone of a7683f0 with ``build/`` empty (03:40 to about
05:40). Its slice is the slice's sixth run and its top is run 17; the same slice, byte for
byte in its netlist, came out of the earlier build of this flow that ended with run 16.

.. code-block:: text

   slice  SIGNOFF PASS vlsu_slice: 28 passed
          setup_slack_ns=0.007432 hold_slack_ns=0.00376 power_mw=32.906 cell_area_um2=2992.5
   slice  --release: SIGNOFF PASS vlsu_slice: 29 passed
   top    FAIL  ir  1 of 2 items passed
                fail drop/VSS: 2.0403 % (at most 2), 12.9 mV at clock_slice0 (154.71, 49.14)
   flat   func_FF: FAIL hold: worst slack -1.8 ps at FF
          -1.8  lane0_st_data[43] -> u_slice0/u_port.st_data_in[43]$_DFF_P_/D

``make gatesim`` passed on that build (every chain traced and shifted at both levels, and
the four-state runs), and the slice's utilization is 51.7% by ``make targets``. The run's
record is kept as runs/signoff_a7683f0.csv (written by ``signoff run --record``);
runs/signoff.csv stays release 1.0's. runs/release_1_1_figures.rst sets the two builds
side by side (``scripts/release_figures.py``).

The clock now meets its aim. In flat timing the top's registers clock at a mean of
468.4 ps at SS and 298.7 ps at FF, and the slices' at 462.4 to 471.5 ps and 297.4 to
304.0 ps (release 1.0: 471.3 against 483.6 to 499.0, and 293.9 against 310.1 to 321.9).
The top puts no hold cell on a lane input, and the late share of every lane input bit at
SS is 426.1 to 435.9 ps against its 470 ps budget (519.5 in release 1.0). Three faults
remain, so release 1.1 is not marked on a7683f0:

- The early share at FF of every lane input bit is negative, -12.9 to -6.0 ps (-18.9 in
  release 1.0). The first reading was that the share counts from the early arrival of
  the top's reference register, which the 5% derates put about 14.5 ps before the top's
  mean at FF, while the top's path to a slice's lane pin is one input buffer (about 7 ps).
  Run 18 below did not bear it out.
- Flat hold at FF misses by up to 1.8 ps on five lane input bits of slices 0 and 4
  (``lane_st_data[43]``, ``[45]`` and ``[56]``). These are among the seven lane inputs
  whose registers sit on ordinary leaves, which clock earlier than the split ones, so the
  slice gave them one hold cell and 6.6 ps of hold at FF inside the slice.
- The top's VSS drop is 2.04% against 2%, at ``clock_slice0``, beside the 89 SLVT BUFx12f
  pads that now stand around the taps (1.86% in release 1.0).

Top run 18
----------

Run 18 took run 17's database from the tree stage on, with the top's registers aimed
13 ps after the slices' mean at FF (19 ps at SS) and SLVT BUFx4f pads, and went through
detailed route, the final stage, ``signoff run --only parasitics,ir`` and flat timing,
not the whole sign-off. It is the third attempt on the lane inputs' early budget, after
release 1.0's padded inputs and run 17's equal means, and it did not pay:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - top's registers against the slices' mean, flat, SS / FF (ps)
     - +1.1 / -1.6
     - +28.1 / +8.1
   * - lane inputs' early share at FF, worst (ps)
     - -12.9
     - -12.5
   * - flat hold at FF, worst (ps)
     - -1.8 (``u_slice0``, ``lane_st_data[43]``)
     - -1.1 (``u_slice2``, ``lane_st_data[43]``)
   * - ``spine_prd_*`` late share at SS (ps, budget 244)
     - 222.5
     - 261.6
   * - VSS drop
     - 2.04%
     - 1.99%
   * - setup SS / hold FF, the flow's extraction (ps)
     - +6.6 / +3.3
     - +7.3 / +6.8

Moving the top's clock 9.7 ps later at FF moved the lane inputs' early share by 0.4 ps,
so the share does not follow the top's registers as the cause above assumed, and the
later clock put ``spine_prd_*`` over its late budget. The smaller pads brought the VSS
drop under its limit. The flow change of run 18 was not kept. How flat timing places the
lane inputs' launch edge against the slices' registers has to be read next, before a
fourth attempt, and the seven lane inputs whose registers sit on ordinary leaves (one hold
cell each, 6.6 ps of hold at FF inside the slice) are the ones that miss.

How the shares were counted
---------------------------

Run 18 left open how flat timing places a lane input's launch edge. The paths of the
build of a7683f0 answer it (``make flat-timing``, func_FF/hold_paths.txt and
func_SS/port_lane_out.txt). The block's SDC sets every port's delay with
``at_mean_arrival clk``, that is against the register nearest the mean clock arrival,
and the timer applies such a delay at that register's early arrival in a hold check and
at its late arrival in a setup check:

.. code-block:: text

   hold, lane0_st_data[43] to u_slice0/u_port.st_data_in[43]$_DFF_P_ (FF)
     279.98 ^ u_station5/spine_ctl_st_limit[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          0.00  279.98 v input external delay
     ...
                         -1.84   slack (VIOLATED)

   setup, u_slice0/lane_flush$_DFF_P_ to lane0_flush (SS)
     1   6.56  55.38  26.33  840.13 ^ clk (in)          (the launch path's late delays)
     ...
     19.56  2.03 1319.70 ^ u_slice4/u_port.u_load_queue.g_entry[22].data_entry[0]$_DFF_P_/CLK
                       -366.00  928.70   output external delay

The launch of the lane input follows the reference register's early clock path (279.98
ps at FF, where the top's registers' mean is 298.7 ps), and the lane output's capture
follows the reference register's late clock path (the same 26.33 ps at the clock port as
the launch). The slice's own constraints work the same way, so its early budget of 0 ps
lets a lane input change at its reference register's early arrival, and its late budget
of 470 ps counts from that register's late arrival.

The shares in release 1.0's records and in the build of a7683f0 counted both from the
midpoint of the slice's early and late mean. The slice's clock spreads by 77 ps from
early to late at SS and by 46 ps at FF (the mean over its registers), so that count put
23 ps at FF into every early share and 38 ps at SS into every late share of an input,
and took 38 ps at SS off every late share of an output. With the early share counted
from the mean early arrival, as the budget is applied, the lane inputs of a7683f0 lie
+10.2 ps or more after the slice's edge at FF, where the midpoint gave -12.9 ps; no
clock move could have brought the midpoint count to 0 ps, which is why run 18 moved it
by 0.4 ps. ``scripts/flat_timing.tcl`` now counts the late share from the mean late
arrival and the early share from the mean early arrival, and ``scripts/flat_budgets.py``
gives the midpoint count beside it.

The same reading changes two other figures:

- Counted as the budgets are applied, the top's share of the lane outputs is 402.8 ps
  in the build of a7683f0 and 409.9 ps in release 1.0, over the 391 ps budget, where the
  midpoint gave 364.4 and 371.1 ps. The lane output's path through the top is its port
  buffer, a BUFx2 in LVT of 32.5 ps at SS, against the 25 ps that the budget leaves
  after the block's 366 ps.
- ``spine_preq_arb`` takes 271.3 ps of its 265 ps budget (slice 5 to
  ``u_station5/src_direct[2]``), and in release 1.0 ``spine_preq_*`` and ``spine_srd_*``
  took 293.9 and 342.3 ps of 265 and 305 ps.

The rebudget of release 1.0 set its budgets from shares counted from the midpoint
(doc/budgets.rst), so the output budgets came out smaller than the top's share counted
as the timer applies them. Flat slack stays positive on every one of these ports, since
the slice meets its side with room.

The flat hold miss on the lane inputs has a second cause that no share shows. The lane
input's launch follows the reference register's early clock path through the top's trunk
and the capture follows the slice register's late one, and no common-path credit crosses
an input delay. Inside the slice alone both start at its ``clk`` pin. The trunk's
early-to-late spread up to slice 0's ``clk`` pin is about 16 ps at FF (168.2 ps late,
about 152 ps early with the 5% derates), and the top's input buffer gives back 11 ps, so
flat hold sat 8.4 ps under the slice's own on ``lane_st_data[43]`` (+6.6 ps inside the
slice, -1.8 ps flat).

The build of 9cf972b
--------------------

The fourth attempt on the lane inputs carried three changes, each from the findings above,
and was built by ``make signoff`` on a fresh clone with ``build/`` empty (06:53 to about
09:00). Its slice is the slice's seventh run and its top is run 19.

- The slice's route stage repairs the lane inputs' hold 6 ps earlier than their budget,
  for the flat loss across the top's trunk.
- The top's clock pads are SLVT BUFx4f, for the VSS drop beside the taps.
- The top's port buffers on the lane outputs become SLVT BUFx4f, for the lane outputs'
  share.

.. code-block:: text

   slice  SIGNOFF PASS vlsu_slice: 28 passed
          setup_slack_ns=0.005596 hold_slack_ns=0.004237 power_mw=32.9 cell_area_um2=2992.9
   top    SIGNOFF PASS vlsu: 29 passed
          setup_slack_ns=0.005393 hold_slack_ns=0.005007 power_mw=285.68 cell_area_um2=4287
          ir: VSS Percentage drop : 1.68 %, VDD 1.64 %
   flat   func_FF: FAIL hold: worst slack -0.7 ps at FF
          port group lane_out  ... top's share  389.8 of 391 ps (u_slice1)

Both levels signed off, the VSS drop fell from 2.04% to 1.68%, and the lane outputs'
share from 402.8 to 389.8 ps. Counted as the budgets are applied, every port group of
every placement was within the frozen set: the lane inputs 399.0 ps late at SS and
+8.3 ps early at FF, ``spine_preq_*`` 257.0 ps and ``spine_srd_*`` 287.9 ps. Flat hold
still missed by 0.7 ps, on ``lane_st_data[56]`` of slice 1 and its neighbours. The 6 ps
had reached ``lane_st_data[43]``, ``[45]`` and ``[29]`` (now two cells each), but
``[55]`` and ``[56]`` kept one hold cell and 9.5 and 8.2 ps inside the slice (``make
lane-inputs``). Their route stage's estimate, read again on the same database by a copy
of the stage that prints each lane input's slack, was 16.3 and 16.7 ps: 7 to 8.5 ps
over the extraction, so the margin of 14 ps did not reach them. The flat loss on these
bits was 8.9 ps in this build.

The builds of 6b0a175
---------------------

The fifth build carried one change to the flow, from the reading of the build of 9cf972b
above: the slice's route stage repairs the lane inputs' hold 12 ps earlier than their
budget, not 6 ps, so that ``lane_st_data[55]`` and ``[56]`` get their second hold cell
(the next lane input's estimate lay at 22.4 ps, so no other input gains one). Commit
6b0a175 adds only the midpoint count beside the shares. ``make signoff`` ran twice on a
fresh clone of 6b0a175 with ``build/`` empty, first on the machine of the earlier builds
(the slice's eighth run and top run 20) and then on its replacement (the slice's ninth run
and top run 21).

The first build passed every step of ``make signoff``:

.. code-block:: text

   slice  SIGNOFF PASS vlsu_slice: 28 passed
          setup_slack_ns=0.007212 hold_slack_ns=0.004081 power_mw=32.901 cell_area_um2=2993.11
   top    SIGNOFF PASS vlsu: 29 passed
          setup_slack_ns=0.007621 hold_slack_ns=0.006535 power_mw=285.657 cell_area_um2=4282.03
   flat   func_SS, func_FF, shift_SS, shift_FF: FLAT TIMING PASSED
          worst hold at FF +0.3 ps, lane inputs

In it the slice kept two hold cells (128 HB4xp67 in RVT, 2 BUFx4 in SLVT) on 65 of its
66 lane inputs, 11.2 ps of hold at FF inside the slice at worst, and every port group of
every placement was within the frozen set counted as the budgets are applied, but for
``lane_flush`` of slice 1 at 391.1 ps against 391 ps. The machine was replaced before
``make release-check`` had run on that build, and its build folder went with it; its
figures are those of its ``signoff run`` logs and ``make own-checks`` as read then.

The second build, on the replacement machine, did not come out the same:

.. code-block:: text

   slice  SIGNOFF PASS vlsu_slice: 27 passed (lock not applicable: no locked limits beside the clone)
          setup_slack_ns=0.006307 hold_slack_ns=0.002975 power_mw=32.992 cell_area_um2=2989
   top    SIGNOFF PASS vlsu: 28 passed
          setup_slack_ns=0.005028 hold_slack_ns=0.002146 power_mw=286.4 cell_area_um2=4282.9
   flat   func_FF: FAIL hold: worst slack -7.4 ps at FF
          -7.4  lane0_st_data[41] -> u_slice0/u_port.st_data_in[41]$_DFF_P_/D
   flat   func_SS: port group spine_preq  ... top's share  279.9 of 265 ps (u_slice5)

``make lane-inputs`` on it:

.. code-block:: text

   hold cells on lane inputs: 191, 19.493 um2; 110 BUFx4_ASAP7_75t_SL, 80 HB4xp67_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_L
   register clock offset from the mean, FF (ps)           6.4      33.8      34.9
   hold slack at FF (ps)                                  3.0       6.6      42.6
   setup slack at SS (ps)                                 6.3      87.0      91.6

The same commit gave a different slice, so the flow is not repeatable from one machine
to the next, though the earlier clean rebuild of edd50f8 on a second machine came out
byte for byte the same. On one machine it repeats: the next build on the
replacement machine (of ccd5d8f, below) wrote the slice's routed database byte for byte
as this one did. Read in the swap stage's session on this
build, the route stage left every lane input with 50 to 54 ps of hold at FF and 84 to
106 ps short of setup at SS: the lane registers clock 33.8 ps after the slice's mean at FF
here, against about 22 ps in the first build, and the repair stacked three hold cells on
each input. The swap stage's general setup repair (``repair_timing -sequence vt_swap``)
then took the input's cells to SLVT, which bought the setup and left 3 ps of hold at FF
inside the slice, and flat timing lost 10.4 ps more across the top's trunk.

The fix, in the swap stage of ccd5d8f: before the general swap, the lane inputs' buffers
are swapped one flavour faster (RVT, LVT, SLVT), one buffer of each input that misses
setup at SS by 5 ps a round, with the extraction read again after each round, so each
input stops at the slowest flavours that meet setup; the general swap leaves them. On the
routed slice of the second build the rounds ended at a worst lane setup of +5.1 ps at SS
and a worst lane hold of +28.4 ps at FF (before: -106.2 and +34.9 ps), and the final
stage read +5.1 ps of setup at SS and +4.6 ps of hold at FF over the slice (-0.1 ps
before). The swaps change no cell's footprint and no wire.

``spine_preq_*`` of slice 5 took 279.9 ps of its 265 ps budget in the second build
(255.3 ps in the first), through ``u_station5``'s select logic (INVx1, AND4x1, AND3x1,
96 ps of slew at the register), which the top sizes for the flat slack of 381.9 ps and
not for the budget. The top's flow does not read the slice's output budgets, so nothing
holds that share; it stays open.

The build of ccd5d8f
--------------------

``make signoff`` ran on a fresh clone of ccd5d8f with ``build/`` empty on the replacement
machine (12:58 to 14:50); its slice is the slice's tenth run and its top is run 22. The
slice's databases up to the route stage came out byte for byte as in the second build of
6b0a175. Every step passed, and ``make release-check`` then ran on the same build:

.. code-block:: text

   slice  SIGNOFF PASS vlsu_slice: 28 passed
          setup_slack_ns=0.006367 hold_slack_ns=0.004563 power_mw=32.9233 cell_area_um2=2989.03
   top    SIGNOFF PASS vlsu: 29 passed
          setup_slack_ns=0.005918 hold_slack_ns=0.005878 power_mw=285.885 cell_area_um2=4282.99
          ir: drop/VSS 1.717 % (at most 2), drop/VDD 1.703 %
   flat   func_SS, func_FF, shift_SS, shift_FF: FLAT TIMING PASSED
          setup WNS 5.9 ps at SS, hold 4.6 ps at FF (inside the slices, not a port)
   slice  --release: SIGNOFF PASS vlsu_slice: 29 passed
   top    --release: SIGNOFF PASS vlsu: 30 passed

The swap stage's rounds (runs/table.rst, slice tenth run):

.. code-block:: text

   lane inputs, round 1: worst hold 34.9 ps at FF, worst setup -106.2 ps at SS, 61 swaps
   lane inputs, round 4: worst hold 32.0 ps at FF, worst setup -31.9 ps at SS, 59 swaps
   lane inputs, round 7: worst hold 28.4 ps at FF, worst setup 5.1 ps at SS, 0 swaps
   swap: 188 cells to another flavour, 0 of them launching flops for hold; 15399 nets routed

Against the second build of 6b0a175, whose slice is the same up to the swap stage:

.. list-table::
   :header-rows: 1

   * - figure
     - 6b0a175, second build (slice ninth run, top run 21)
     - ccd5d8f (slice tenth run, top run 22)
   * - lane inputs' hold at FF inside the slice, sign-off, min / median (ps)
     - 3.0 / 6.6
     - 31.5 / 36.2
   * - lane inputs' setup at SS inside the slice, min / median (ps)
     - 6.3 / 87.0
     - 6.4 / 17.6
   * - hold cells on the lane inputs, by flavour
     - 110 BUFx4 SLVT, 80 HB4xp67 RVT, 1 BUFx4 LVT
     - 118 HB4xp67 SLVT, 33 LVT, 40 RVT
   * - flat hold at FF on the lane inputs, worst (ps)
     - -7.4
     - +23.3
   * - flat setup at SS on the lane inputs, worst (ps)
     - 60.2
     - 60.6
   * - slice setup at SS / hold at FF, sign-off (ps)
     - +6.3 / +3.0
     - +6.4 / +4.6
   * - top setup at SS / hold at FF, sign-off (ps)
     - +5.0 / +2.1
     - +5.9 / +5.9

Counted as the budgets are applied (doc/budget_ports.rst, ``make flat-budgets``), every
port group of every placement is within the frozen set: the lane inputs take 397.0 ps
late at SS (470) and +11.1 ps early at FF (0); ``spine_sreq_*`` 238.3 ps (305),
``spine_prd_*`` 203.4 (244), ``spine_ctl_*`` 163.1 (260), ``rst_n`` and ``slice_id``
167.2 (244), ``spine_preq_*`` 260.0 (265), ``spine_srd_*`` 304.2 (305), ``spine_sts_*``
119.9 (244) and the lane outputs 388.7 (391). ``spine_srd_*`` stands 0.8 ps inside its
budget, and the flat timing log's group line, which counts the group's worst setup path
from its last cell in the slice rather than bit by bit from the port, reads 310.0 ps for
it (slice 3); which of the two counts matches the budget as the timer applies it to an
output was not settled here. Counted from the midpoint, the lane inputs take 433.9 ps
late and -11.3 ps early.

The top's registers clock at a mean of 463.1 ps (SS) and 288.7 ps (FF) in flat timing,
the slices' at 454.2 to 458.6 and 290.8 to 294.6 ps. Hold buffers, by ``make
hold-trace``:

.. code-block:: text

   slice hold buffers: 835 in 705 chains, 83.76 um2
   slice scan hop: 283 buffers, 28.89 um2, 283 chains
   slice input port: 359 buffers, 36.65 um2, 279 chains
   slice SRAM input: 190 buffers, 17.91 um2, 140 chains
   slice scan hops meeting 0 ps without buffers: 262 hops, 262 buffers, 26.75 um2
   top hold buffers: 136, 9.93 um2
   top scan hop, leaf to leaf: 48 buffers, 3.50 um2
   top lane input: 0 buffers, 0.00 um2
   top other: 88 buffers, 6.43 um2

The slice carries 191 hold cells on its lane inputs (19.49 um2), three on most inputs,
against release 1.0's 131 (13.37 um2): the lane registers clock 33.8 ps after the slice's
mean at FF in this tree (22.6 ps in release 1.0's), and the route stage's repair stacked
three cells on each input. The aim of removing lane-input hold delay down to what the
early budget needs was not met on this machine's tree; the swap stage now keeps the
cells at the slowest flavours that meet setup, which gives the 23.3 ps of flat hold, and
the count is set by the route stage. ``make gatesim`` traced and shifted every chain
(6 in the slice, 52 at the top) and passed. runs/release_1_1_figures.rst sets this build
beside release 1.0 in full.
