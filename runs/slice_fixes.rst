Sign-off fixes and the slice's second run
=========================================

The first run ended its sign-off open on the rtl check's register names and on seven
slew misses at SS. Both fixes went into the flow, three trials found and fixed what they
disturbed, and the second run passed sign-off. Each trial ran in a scratch build of its
own on six threads, with the full sign-off on four.

Register names
--------------

The slice's synthesis names the script ``SYNTH_CANONICALIZE_TCL``, which ORFS runs right
after it reads the design. It maps the store queue's two memories with ``memory
-nowiden`` before the memory pass can widen them (the record of the slice's first routed
run gives the cause). The netlist then names the registers by entry, ``addr[0][0]`` to
``addr[23][12]`` and ``index[0][0]`` to ``index[23][5]``, with the same 4,833 flip-flops
and 13,196 cells against 13,172 (5,035.3 um2 against 5,032.7 with the SRAMs), since ABC
maps the reordered generic netlist a little differently. The script is an input of the
synthesis stage's key.

Slew on the SRAM write-data nets
--------------------------------

The seven pins were the inputs of the placement buffers on bank 0's write-data nets and
the output buffer of one spine port. The first run's route stage was replayed from its
clock-tree database, with the worst pin reported after each step:

.. list-table::
   :header-rows: 1

   * - step of the route stage
     - slew at ``place1771/A``, SS
   * - placement estimate after the tree
     - 139.6 ps
   * - global route, and after its repair
     - 154.2 ps
   * - estimate after detailed placement
     - 374.8 ps
   * - sign-off's extraction of the routed slice
     - 399.7 ps

The estimate after detailed placement routes the nets of every moved cell again, and
the write-data nets then avoid the crowded strip under the SRAMs by a detour through the
south of the slice. Net ``u_section.request_data[38]`` has 92 um between its driver and
its far load and 177.6 um of routed wire, and its wire capacitance went from 14.1 fF at
placement to 30.3 fF in that estimate and 31.8 fF extracted. Nothing in the stage
repaired after that estimate, which is itself close on such nets (over the 2,081 pins
above 200 ps, extracted slew is a median 1.00 times the estimate and 1.42 at most).

The route stage now repairs slew a second time after that estimate, with a 25% margin,
then repairs hold, legalizes and reports any pin over its limit. On the replayed
database the round inserted 107 buffers in 59 nets and 4 hold buffers, left no pin over
256 ps and kept setup at +12.9 ps at SS.

Trials 1 and 2
--------------

Trial 1 ran the flow with both fixes from synthesis (74 minutes, 59 in the route stage).
Sign-off passed the register names and every slew item, and failed on three new points:

- Six shorts on M4 at the pin edge of the fourth SRAM (``u_section.u_bank1_macro1``). The
  router had brought three write-data nets over the macro on M5 and dropped to M4 up to
  1 um inside its edge, through its blockage and supply.
- Hold in shift mode from ``scan_en`` to the SE pins of the section's request registers,
  by up to 7.0 ps at TT. The mission-mode SDC gives ``scan_en`` no input delay, so no
  stage ever timed these paths.
- Clock slew of 82.0 ps at TT against 60 ps at ``u_port.st_data_in[60]``. The tree
  builder hung 20 lane data input registers at the west edge on four leaves 48 to 63 um
  away.

Trial 2 ran from the clock tree with three changes against these points: a BUFx4 at the
centre of a leaf's far registers, the shift mode's input budget on ``scan_en``, and M5
kept off a 2 um strip inside each SRAM's pin edge. Sign-off found 282 nets with no wire,
which the lvs, routing and parasitics checks failed. The far registers' clock slew
passed, but their buffers made them late, and port skew failed on 20 of them (83 ps
against 40.7 ps). None of the three changes was kept.

Causes and fixes
----------------

The route guides of trial 1's shorted nets covered only a few gcells at the SRAM's pin.
The second slew round had placed its buffers along the wires over the macro, and
legalization moved them 22 to 25 um south, but nothing routed their nets again before
the detailed route. Each repair round now runs inside ``global_route
-start_incremental`` and ``-end_incremental``, so that the nets of new, resized and moved
cells are routed again. Before the detailed route the stage stops if a net has no guides
or a pin more than 2 um from them. The first run's global route passes this check
(farthest pin 0.7 um), trial 1 fails it on 14 nets and trial 2 on its 282 nets, and
``make slice-guides-fails`` sees it fail on a damaged copy.

The clock tree and route stages give ``scan_en`` an input delay as in the top's flow,
0 ps early from the registers' mean arrival as in the shift mode, and a late one of
697 ps over a multicycle of seven. The sign-off SDCs are unchanged. After the tree stage,
hold from ``scan_en`` in shift mode reads +106.3 ps at SS and +43.3 ps at FF, against
-1.8 and -7.5 ps on trial 1's tree.

The clock tree stage moves a register that lies more than 40 um from its leaf to the
nearest leaf of the ungated tree at the same depth with fewer than 12 sinks. The 20
registers moved to five leaves 15 to 29 um away with no new buffer. Without the bound on
sinks, 19 of them went to one leaf at 54.7 ps of estimated slew.

.. list-table::
   :header-rows: 1

   * - clock tree stage, placement estimate at SS
     - trial 1
     - with the move
   * - worst register clock slew
     - 57.3 ps
     - 32.4 ps
   * - lane data input registers, arrival against the mean
     - -4.4 to +16.9 ps
     - -3.8 to +1.5 ps
   * - hold buffers
     - 997
     - 975

With each round routed again, the second slew round's own legalization left
``place1696/A`` at 345.9 ps and hold at +4.1 ps at FF. Up to two more rounds of slew and
hold repair now follow while a pin is over its limit or hold is under 6 ps, and one
round was enough in each run.

Trial 3, the first full run with these fixes, missed hold by 5.4 ps at sign-off from
``spine_prd_data[6]`` to a load queue entry. The spine's read data reaches the 24 entries
over long input nets, whose routed wires came out about 12 ps faster than the estimate,
and the capture register's clock 7 ps later. The route stage now takes the spine and lane
data inputs 10 ps early for hold, which added 46 hold buffers in its first round.

The second run
--------------

The second run reused trial 1's synthesis and placement, whose stage keys matched, and
trial 3's clock tree, and ran the route stage again (41 minutes, 26 of them in the
detailed route). Its last repair round and guide check:

.. code-block:: text

   last round 1
   [INFO RSZ-0032] Inserted 6 hold buffers.
   slow: setup 16.5 tns 0.0 hold 9.6
   fast: setup 245.3 tns 0.0 hold 8.0
   route guides: 0 nets without guides, 0 with a pin over 2.0 um from them, farthest 0.6 um

``signoff run signoff/vlsu_slice.toml --record`` took 29 minutes and ended SIGNOFF PASS,
27 checks passed.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first run
     - trial 1
     - trial 3
     - second run
   * - setup, func, SS / FF
     - +6.8 / +254.0 ps
     - +26.6 / +246.1 ps
     - +23.5 / +247.3 ps
     - +25.9 / +250.2 ps
   * - hold, func, SS / FF
     - +5.4 / +4.7 ps
     - +7.9 / +3.6 ps
     - -5.4 / -5.3 ps
     - +13.4 / +2.8 ps
   * - hold, shift, SS / TT / FF
     - +5.4 / +3.3 / +3.1 ps
     - -2.8 / -7.0 / -5.6 ps
     - -5.4 / -2.8 / -5.3 ps
     - +13.4 / +9.9 / +2.8 ps
   * - worst slew, SS
     - 399.7 ps (7 pins over)
     - 279.5 ps
     - 283.1 ps
     - 289.6 ps
   * - worst clock slew, TT
     - 41.2 ps
     - 82.0 ps
     - 31.6 ps
     - 31.4 ps
   * - port skew, func, SS (limit 40.7 ps)
     - 13.9 ps
     - 32.4 ps
     - 17.0 ps
     - 17.7 ps
   * - placed cells
     - 15,773
     - 15,770
     - 15,809
     - 15,857
   * - cell area
     - 3,039.1 um2
     - 3,046.5 um2
     - 3,053.2 um2
     - 3,058.2 um2
   * - utilization, sign-off / own check
     - 50.60% / 55.4%
     - 50.66% / 55.5%
     - 50.72% / 55.5%
     - 50.76% / 55.6%
   * - router markers
     - 0
     - 6
     - 0
     - 0

In the second run the worst hold at FF, in both modes, is a scan path from
``u_port.credits[1]`` to a load queue tag register, and the worst setup at SS runs from
a section request register to the first SRAM's write data. The rtl check proved 4,851
of 4,880 registers, with the 29 command queue registers left to random runs as before.
The abstract LEF, read without comment lines, is the same as the first run's, line for
line.

Still open
----------

- The own utilization check fails at 55.6% against 52% within one point. The fixes added
  84 cells and 19 um2 to the first run.
- The far-register move, the guide check's 2 um and the inputs' 10 ps were each set from
  one layout, and they and the ``scan_en`` budget were not tried one at a time.
- The record check was not compared in the second run, since that run wrote the record.
- No ECO on a routed database was tried.
