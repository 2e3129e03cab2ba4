Run table
=========

One row for each stage that a run of ``vlsu_slice`` or ``vlsu`` reached. The records of
the runs give the cause of each change and its effect.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS SS / FF (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - utilization
   * - slice
     - 1
     - placed
     - -1.3 / 172.1
     - -1.3
     - not recorded / -7.9
     - not recorded
     - legal
     - not recorded
     - 2,022
     - 43.3%
   * - slice
     - 2
     - placed
     - 21.4 / 204.7
     - 0
     - not recorded / -6.1
     - 0
     - legal
     - not recorded
     - 2,017
     - 52.2%
   * - slice
     - 3
     - placed
     - 21.4 / 204.7
     - 0
     - not recorded / -6.1
     - 0
     - legal
     - not recorded
     - 2,017
     - 52.2%
   * - slice
     - 4
     - placed
     - 5.8 / 196.6
     - 0
     - not recorded / -5.4
     - not recorded
     - legal
     - not recorded
     - 2,018
     - 52.2%
   * - slice
     - 5
     - placed
     - 1.9 / 190.7
     - 0
     - not recorded / -7.4
     - 0
     - legal
     - not recorded
     - 2,652
     - 51.5%
   * - slice
     - 6
     - placed
     - 9.8 / 191.4
     - 0
     - not recorded / 0.1
     - 0
     - legal
     - not recorded
     - 2,661
     - 51.5%
   * - slice
     - 7
     - placed
     - 9.8 / 191.4
     - 0
     - not recorded / 0.1
     - 0
     - legal
     - 13,061
     - 2,661
     - 51.6%
   * - slice
     - 8
     - placed
     - 97.7 / 256.4
     - 0
     - not recorded / 0.3
     - not recorded
     - legal
     - 13,281
     - 2,693
     - 51.9%
   * - slice
     - first
     - clock tree
     - 39.5 / 260.1
     - 0
     - 7.3 / 4.0
     -
     - legal
     - not recorded
     - 3,027
     - 50% (flow)
   * - slice
     - first
     - global route, repaired
     - 12.9 / 254.1
     - 0
     - 8.4 / 6.3
     - 0
     - legal
     - not recorded
     - not recorded
     - not recorded
   * - slice
     - first
     - routed, sign-off
     - 6.8 / 254.0
     - 0
     - 5.4 / 3.1
     -
     - 0 router, 0 deck
     - 15,773
     - 3,039
     - 55.4%
   * - slice
     - trial 1
     - routed, sign-off
     - 26.6 / 246.1
     - 0
     - -2.8 / -5.6 (shift)
     -
     - 6 router (M4 shorts)
     - 15,770
     - 3,046.5
     - 55.5%
   * - slice
     - trial 2
     - routed, final stage
     - 6.7 / not recorded
     - 0
     - -0.0 / -0.0
     -
     - 0 router, 282 nets open
     - not recorded
     - not recorded
     - not recorded
   * - slice
     - trial 3
     - routed, sign-off
     - 23.5 / 247.3
     - 0
     - -5.4 / -5.3
     -
     - 0 router, 0 deck
     - 15,809
     - 3,053.2
     - 55.5%
   * - slice
     - second
     - placed (trial 1's placement)
     - 86.8 / 265.9
     - 0
     - 11.8 / -0.1
     - 0
     - not recorded
     - 13,364
     - 2,698.0
     - not recorded
   * - slice
     - second
     - clock tree (trial 3's)
     - 3.1 / 251.6
     - 0
     - 4.1 / 2.9
     -
     - not recorded
     - not recorded
     - 3,020
     - 50% (flow)
   * - slice
     - second
     - global route, repaired
     - 16.5 / 245.3
     - 0
     - 9.6 / 8.0
     - 0
     - not recorded
     - 15,857
     - not recorded
     - not recorded
   * - slice
     - second
     - routed, sign-off
     - 25.9 / 250.2
     - 0
     - 13.4 / 2.8
     -
     - 0 router, 0 deck
     - 15,857
     - 3,058.2
     - 55.6%
   * - slice
     - third
     - placed
     - 66.1 / 267.6
     - 0
     - 11.5 / -0.2
     - not recorded
     - legal
     - 13,184
     - 2,666.6
     - not recorded
   * - slice
     - third
     - clock tree
     - 5.0 / 185.0
     - 0
     - 4.6 / 4.0
     - not routed
     - legal
     - not recorded
     - not recorded
     - not recorded
   * - slice
     - third
     - global route, repaired
     - 5.5 / 187.3
     - 0
     - 10.5 / 7.2
     - 0
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - slice
     - third
     - routed, final stage
     - -22.0 / 182.4
     - -22.0
     - 11.3 / -0.9
     -
     - 0 router
     - 15,649
     - 3,023.6
     - 52.0%
   * - slice
     - third
     - swap stage
     - 7.4 / 182.4
     - 0
     - 12.3 / 3.4
     -
     - 0 router
     - 15,649
     - 3,023.6
     - 52.0%
   * - slice
     - fourth
     - routed, sign-off (clean rebuild of cb774cc)
     - 7.2 / 181.0
     - 0
     - 0.6 / 3.9
     - 
     - 0 router, 0 in the judged deck rules
     - 15,620
     - 3,017.4
     - 51.9%
   * - slice
     - fifth
     - routed, sign-off (clean rebuild of edd50f8)
     - 5.9 / 178.3
     - 0
     - 18.8 / 3.4
     - 
     - 0 router; drc and lvs pass
     - 15,746
     - 3,033.8
     - 52.1%
   * - slice
     - sixth, first try
     - global route (chains grouped by clock gate)
     - -41.7 / 168.6 at global route
     - 
     - 14.2 / 8.1
     - 57 (51 on M4); stopped
     - 
     - 
     - 
     - 
   * - slice
     - sixth
     - routed, sign-off (clean rebuild of a7683f0)
     - 7.4 / 183.9
     - 0
     - 17.4 / 3.8
     - 
     - 0 router; drc and lvs pass
     - 15,328
     - 2,992.5
     - 51.7%
   * - slice
     - sixth, later try
     - routed, own extraction (far leaves fed a level higher)
     - 5.7 / 192.5
     - 0
     - 0.2 / -5.7
     - 
     - 
     - 
     - 
     - 
   * - slice
     - seventh
     - routed, sign-off (clean rebuild of 9cf972b; lane inputs repaired 6 ps early)
     - 5.6 / 175.4
     - 0
     - 16.8 / 4.2
     - 
     - 0 router; drc and lvs pass
     - 15,330
     - 2,992.9
     - 51.7%
   * - slice
     - eighth
     - routed, sign-off (clean rebuild of 6b0a175 on the earlier machine; lane inputs repaired 12 ps early)
     - 7.2 / 174.6
     - 0
     - 18.1 / 4.1
     - 
     - 0 router; drc and lvs pass
     - 15,332
     - 2,993.1
     - 51.7%
   * - slice
     - ninth
     - routed, sign-off (clean rebuild of 6b0a175 on the replacement machine; lane buffers all SLVT after the swap stage)
     - 6.3 / 181.1
     - 0
     - 18.3 / 3.0
     - 
     - 0 router; drc and lvs pass
     - 15,325
     - 2,989.0
     - 51.7%
   * - slice
     - tenth
     - routed, sign-off (clean rebuild of ccd5d8f, release 1.1; lane inputs swapped to setup)
     - 6.4 / 178.3
     - 0
     - 18.3 / 4.6
     - 
     - 0 router; drc and lvs pass
     - 15,325
     - 2,989.0
     - 51.7%
   * - top
     - 1
     - placed
     - 3.4 / 170.4
     - 0
     - 27.0 / 0.8
     - 11,547 after two rounds
     - legal
     - 19,904
     - 2,870
     -
   * - top
     - 2
     - placed
     - 6.6 / 147.2
     - 0
     - 22.2 / 4.7
     - 102
     - legal
     - 20,480
     - 2,916
     -
   * - top
     - 3
     - placed
     - 30.1 / 193.6
     - 0
     - 29.0 / 9.7
     - 27
     - legal
     - 20,022
     - 2,908
     -
   * - top
     - 4
     - placed
     - 68.6 / 201.4
     - 0
     - 34.8 / 11.8
     - 0
     - legal
     - 19,962
     - 2,894
     -
   * - top
     - 5
     - placed
     - 77.9 / 199.6
     - 0
     - 21.5 / 5.5
     - 0
     - legal
     - 19,960
     - 2,893
     -
   * - top
     - 6
     - placed
     - 69.6 / 190.5
     - 0
     - 21.5 / 5.5
     - not routed
     - legal
     - 20,003
     - 2,900
     -
   * - top
     - 6
     - clock tree
     - -49.0 / 151.1
     - -144.5
     - 5.0 / 2.7
     - not routed
     - legal
     - 25,238
     - 3,400
     -
   * - top
     - 7
     - placed
     - 5.5 / 91.2
     - 0
     - 22.2 / -6.0
     - 168,045 with no rounds
     - legal
     - not recorded
     - not recorded
     -
   * - top
     - 7
     - clock tree
     - -62.0 / 83.8
     - -91.5
     - 22.9 / 5.0
     - not cleared
     - legal
     - not recorded
     - not recorded
     -
   * - top
     - 8
     - placed
     - 3.9 / 219.8
     - 0
     - 42.8 / -5.7
     - 8,340 with no rounds
     - legal
     - 20,965
     - 4,004.7
     -
   * - top
     - 8
     - clock tree
     - 0.3 / 186.4
     - 0
     - 25.0 / 5.0
     - 0 after 7 rounds
     - legal
     - 22,064
     - 4,194.5
     -
   * - top
     - 8
     - global route, two repair rounds
     - 10.1 / 187.4
     - 0
     - 12.4 / 5.1
     - 0
     - legal
     - 22,205
     - 4,224.6
     -
   * - top
     - 8
     - routed, filled, own extraction
     - -90.9 / 185.6
     - -2,580.9
     - 19.1 / 2.8
     -
     - legal, 0 router
     - 106,924 with fill and decaps
     - 23,796.3 with fill and decaps
     -
   * - top
     - 9
     - placed
     - 2.8 / 220.2
     - 0
     - 23.7 / -5.6
     - not read
     - legal
     - 20,965
     - 4,004.7
     -
   * - top
     - 9
     - clock tree
     - 0.5 / 186.3
     - 0
     - 18.7 / 5.0
     - not read
     - legal
     - 22,078
     - 4,193.3
     -
   * - top
     - 9
     - global route, two repair rounds
     - 10.9 / 189.5
     - 0
     - 23.9 / 5.0
     - 0 after 1 round
     - legal
     - 22,218
     - 4,216.5
     -
   * - top
     - 9
     - routed, filled, own extraction, no ECO
     - -59.9 / 196.9
     - -692.2
     - 22.0 / -6.0
     -
     - legal, 0 router
     - 113,218 with fill and decaps
     - 23,796.3 with fill and decaps
     -
   * - top
     - 10
     - placed
     - 1.6 / 222.3
     - 0
     - 23.7 / -5.5
     - not read
     - legal
     - 20,971
     - 4,008.5
     -
   * - top
     - 10
     - clock tree
     - 0.2 / 190.0
     - 0
     - 22.5 / 5.0
     - not read
     - legal
     - 22,063
     - 4,196.4
     -
   * - top
     - 10
     - global route, two repair rounds, fitted layer RC
     - 10.8 / 182.0
     - 0
     - 30.2 / 12.0
     - 0 after 1 round
     - legal
     - 22,346
     - 4,232.5
     -
   * - top
     - 10
     - routed, filled, own extraction, before the swap stage
     - -31.1 / 190.9
     - -108.7
     - 27.3 / 5.2
     -
     - legal, 0 router
     - 113,313 with fill and decaps
     - 23,796.3 with fill and decaps
     -
   * - top
     - 10
     - routed, after the swap stage (17 cells to a faster flavour)
     - 5.7 / 190.9
     - 0
     - 27.3 / 5.2
     -
     - legal, 0 router
     - 113,313 with fill and decaps
     - 23,796.3 with fill and decaps
     -
   * - top
     - 10
     - routed, sign-off
     - 5.7 / 190.8
     - 0
     - 27.3 / 5.6
     -
     - 0 router, 0 in the judged deck rules
     - 22,346
     - 4,232.5
     -
   * - top
     - 12
     - routed, sign-off (clean rebuild of cb774cc, fourth slice run)
     - 5.2 / 188.8
     - 0
     - 27.4 / 2.8
     - 
     - 0 router; fails electrical: scan-enable slew in station 7, 400 ps
     - 22,299
     - not recorded
     - 
   * - top
     - 13
     - routed, own extraction, before the swap stage (rebuild of 3bae4b1)
     - -40.2 / 193.7
     - -122.5
     - 5.0 / -4.7
     - 
     - legal, 0 router
     - 22,127
     - 4,214.3
     - 
   * - top
     - 13
     - routed, sign-off (21 swaps)
     - -8.2 / 193.7
     - -8.2
     - 29.0 / -4.7
     - 
     - 0 router, 0 in the judged deck rules; fails slew (2 pins, 320.8 ps at FF) and slack
     - 22,127
     - 4,214.3
     - 
   * - top
     - 14
     - global route, two repair rounds, slew margin 40%, hold 25 ps (clean rebuild of edd50f8)
     - 22.9 / 191.1
     - 0
     - 49.4 / 21.6
     - 0
     - legal
     - 24,740
     - 4,420.9
     - 
   * - top
     - 14
     - routed, own extraction, before the swap stage
     - -3.5 / 192.5
     - -3.5
     - 43.7 / 15.0
     - 
     - legal, 0 router
     - 24,740
     - 4,420.9
     - 
   * - top
     - 14
     - routed, sign-off (2 swaps)
     - 9.5 / 192.7
     - 0
     - 38.1 / 15.6
     - 
     - 0 router, 0 in the judged deck rules
     - 24,740
     - 4,420.9
     - 
   * - top
     - 15
     - tree stage (pads in batches); stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top
     - 16
     - detailed route (trunk rule of twice the width); stopped
     - 
     - 
     - 
     - 
     - 87 after eight iterations
     - 
     - 
     - 
   * - top
     - 17
     - routed, sign-off (clean rebuild of a7683f0)
     - 6.6 / 194.6
     - 0
     - 23.2 / 3.3
     - 
     - 0; drc and lvs pass; ir fails (VSS 2.04%)
     - 22,549
     - 4,277.6
     - 
   * - top
     - 18
     - routed, own extraction; sign-off parasitics and ir only (registers aimed later at FF, SLVT BUFx4f pads)
     - 7.3 / 201.4
     - 0
     - 22.0 / 6.8
     - 
     - 0 router; ir passes (VSS 1.99%)
     - 
     - 
     - 
   * - top
     - 19
     - routed, sign-off (clean rebuild of 9cf972b; SLVT BUFx4f pads and lane output buffers)
     - 5.4 / 196.9
     - 0
     - 23.6 / 5.0
     - 
     - 0; drc, lvs and ir pass (VSS 1.68%)
     - 22,467
     - 4,287.0
     - 
   * - top
     - 20
     - routed, sign-off (clean rebuild of 6b0a175 on the earlier machine)
     - 7.6 / 200.7
     - 0
     - 23.4 / 6.6
     - 
     - 0; drc, lvs and ir pass
     - 22,415
     - 4,282.0
     - 
   * - top
     - 21
     - routed, sign-off (clean rebuild of 6b0a175 on the replacement machine; flat hold -7.4 ps FF on the lane inputs)
     - 5.0 / 203.0
     - 0
     - 24.2 / 2.1
     - 
     - 0; drc, lvs and ir pass (VSS 1.73%)
     - 22,430
     - 4,282.9
     - 
   * - top
     - 22
     - routed, sign-off (clean rebuild of ccd5d8f, release 1.1)
     - 5.9 / 199.8
     - 0
     - 20.6 / 5.9
     - 
     - 0; drc, lvs and ir pass (VSS 1.72%)
     - 22,433
     - 4,283.0
     - 

Timing uses the mission-mode constraints with 25 ps of setup and 8 ps of hold
uncertainty and 5% derates, 10% on the SRAMs from slice run 3. Placed rows have ideal
clocks and placement parasitics, and their hold is read before any clock tree or hold
repair. Later rows have propagated clocks, and their hold is after repair. Sign-off rows
give the worst figure over both modes, and the top's "own extraction" rows come from its
final stage. Overflow is the total over the gcell edges after a global route, on M2 to M5
for the slice and on M2 to M7 with ten congestion rounds for the top, except where the
row gives the rounds. "legal" means that ``check_placement`` found nothing, and an empty
cell does not apply to the stage. Area counts the standard cells, with taps in the
slice's placed and clock-tree rows and without them elsewhere, and with fill and decaps
where marked. Utilization is the slice's
cells, taps and SRAMs over its L-shaped core as the project's own check measures it, or
the flow's own figure where marked.

The slice's outline was 155.088 x 82.08 um in run 1, 139.968 x 75.6 um in runs 2 to 4
and 139.968 x 86.4 um from run 5 on. The top's die was 334.8 x 319.68 um with a 40 um
spine in run 1 and 354.672 x 362.88 um with a 60 um spine from run 2. Top runs 1 and 2
used stand-in views of the slice, run 3 its placed views with two stand-in scan pins, runs
4 to 6 its placed views and runs 7 to 10 the views of its first run. Run 10 was signed
off with the views and GDS of the slice's second run, whose abstract is the same.

The slice's first run is the routed run on the placement of run 8. Trials 1 to 3 carried
the sign-off fixes, and the second run reused the synthesis and placement of trial 1 and
the clock tree of trial 3. The third run carries the last RTL changes, the outline for
52% and the rebudget; its rows are those of its third route try. Each run is described in one of
these records:

- Placed runs of the slice (runs 1 to 8)
- The slice's first routed run (the first run, its slew repair trials and its register
  names)
- Sign-off fixes and the slice's second run (trials 1 to 3 and the second run)
- The slice's third run, at 52% (its outline, its route stage's three tries and the swap
  stage)
- Placed runs of the top (runs 1 to 5)
- Routed runs of the top (runs 6 to 10)
- Sign-off runs of the top (runs 8, 9 and 10)
- Clean rebuilds by ``make signoff`` (the slice's fourth run with top run 12, the rebuild
  of top run 13, and the slice's fifth run with top run 14)
- Release 1.1 (the slice's sixth to tenth runs and their tries, and top runs 15 to 22)

Top run 11 was built on the slice's third run and not signed off; its figures are in the
record of its commit (cb774cc) and not repeated here.
