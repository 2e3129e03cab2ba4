Clean rebuilds by make signoff
==============================

Rebuild at cb774cc (the slice's fourth run, top run 12)
-------------------------------------------------------

``make signoff`` ran once on a fresh clone of cb774cc with ``build/`` empty, at the
pinned thread counts (slice 10, top 8 and 14 for the routes, sign-off -j4 and -j8). It
built both levels to GDS, ran ``signoff run --record`` on each, then the own checks, the
netlist runs and the hand-off views. The slice took 14 minutes to its views (synthesis
11:27, final 11:41); its sign-off 10 minutes. The run wrote runs/signoff.csv.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - slice (run 4)
     - top (run 12)
   * - signoff run --record
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed, electrical failed
   * - setup SS / TT / FF (ps)
     - +7.2 / +124.4 / +181.0
     - +5.2 / - / +188.8
   * - hold SS / TT / FF (ps)
     - +0.6 / +4.4 / +3.9
     - +27.4 / - / +2.8
   * - clock slew TT (ps)
     - 51.9 (limit 60; third run 75.6)
     - 22.7
   * - IR drop
     - 0.32% VDD
     - 1.92%
   * - power (mW)
     - 33.0
     - 286.5
   * - placed cells
     - 15,620
     - 22,299
   * - utilization (make targets)
     - 51.9% (target 52 +/- 1)
     - -

The slice's clock-tree split of far leaves cured the third run's clock slew (75.6 to
51.9 ps at TT). The slice swap stage made 4 hold swaps.

What failed
~~~~~~~~~~~

- Top, electrical: slew at the scan-enable pins in station 7, 51 pins over at SS and TT
  and 56 at FF; worst ``u_station7/u_rd_data_gate.u_icg/SE`` 400 ps at SS, 415 ps at FF,
  against 320 ps. The cause (the scan-enable net of station 7 left without enough
  buffering) has not been traced; the fix belongs in the top's repair before routing or
  in its swap/ECO stage.
- Gate-level four-state runs (``make gatesim``), both levels: ``lane_st_req_index``
  unknown from edge 40 (slice) and ``lane0_st_req_index`` from edge 59 (top), and 512
  loaded elements unknown after the store (129 failures at the top). First suspect: the
  RTL change that removed the store queue's marks (the specification, section RTL
  freeze), which may leave an index register without a reset value; not yet traced.
  The RTL bench and sign-off's gatesim check pass at both levels.

What passed
~~~~~~~~~~~

- Flat timing (four sessions side by side, 68 s each): FLAT TIMING PASSED in func and
  shift at SS and FF; worst hold 3.9 ps at FF.
- ``make targets``: slice utilization 51.9%, channels 7.34 um widest (12 allowed), SLVT
  6.3% / 22.2% / 8.7%, load latency 9 cycles.
- ``make views``: 104 checks pass, 0 fail.

Not run
~~~~~~~

``signoff run --release`` at either level, the after columns of the budget table, and
the mission risks on this run: the top is not signed off.

Rebuild of 3bae4b1 on a second machine (top run 13)
---------------------------------------------------

The build folder was lost with its machine, so ``make signoff`` ran again on a fresh
clone of 3bae4b1 (the design of cb774cc) with ``build/`` empty, at the same thread counts.
The slice reached its views in about 20 minutes and the top its global route 13 minutes
later. The run was stopped once during the top's detailed route and started again from
the saved global route, and once more after the swap stage stopped.

- Slice (its fourth run built again): SIGNOFF PASS, 28 checks; setup +5.2 ps SS, hold
  +3.6 ps; cell area 3,018.2 um2 (3,017.4 in run 4), utilization 51.9% by
  ``make targets``.
- Top: the swap stage stopped with ``FLW-0971`` (``u_station3/_1363_ changed from
  AO22x1_ASAP7_75t_SL to AO22x2_ASAP7_75t_SL``): the swap sequence took a cell of another
  drive strength. The stage now takes such a cell back to its own strength in the chosen
  flavour (1 cell); it then made 21 swaps, 2 of them for slew.
- Top sign-off: SIGNOFF FAIL, 27 passed; failed slack and electrical.

  - ``slew/func/FF``: 2 pins over, worst ``u_station0/u_prd_data_select/_625_/A1``
    320.8 ps against 320. Station 7's scan enable of run 12 passed this time.
  - ``setup/func/SS``: -8.2 ps, ``u_station4/src_direct[3]`` to the enable of
    ``u_station3/u_sreq_data_gate.u_icg``, 1 endpoint.
  - ``hold/func/FF`` and ``hold/shift/FF``: -4.7 ps, ``lane0_st_data[15]`` to
    ``u_slice0/lane_st_data[15]``, 44 and 47 endpoints.
  - Power 286.5 mW, cell area 4,214.3 um2.

Causes read from the stage databases:

- Slew. The failing pins are 32 loads of one select line spread over 63 um, driven by a
  BUFx16f (31.8 fF of wire). The global route stage estimated 244 ps at the far pins and
  the routed extraction gave 320.8 ps: a wire-dominated net grew by a third, past the
  20% margin of the stage's design-rule repair. Run 12's scan enable of station 7 was
  such a net too: a chain of BUFx16f, each driving 41 to 52 loads, passing at global
  route with +31.7 ps of slack on this rebuild.
- Hold and setup. The stage report read hold +12.2 ps at FF after the global route's
  repair and -4.7 ps on the routed extraction, and setup lost up to 50 ps at SS in the
  route; the swap stage's threshold swaps brought setup back only to -8.2 ps and do not
  touch hold.

Fixes, each in the commit that names its cause:

- The top's global route stage repairs design rules to 40% under the slew limit, in both
  rounds (was 20% in the first only). On this rebuild's placement it inserted 355
  buffers in 225 nets; worst slew slack at global route +106.5 ps.
- It repairs hold to 25 ps (was 12) in both rounds and setup to 25 ps (was 10) in the
  second.
- The swap stage gives up to two cells on each hold path within 3 ps a slower flavour
  where the cell's setup slack is at least 30 ps (on this rebuild's route: 137 paths,
  119 cells, mostly the lane inputs' port buffers).

The four-state failures of ``make gatesim`` were traced on this rebuild's placed slice:
see the specification, sections Reset and RTL freeze. The index registers of the port's
sequencing are now reset.

Clean rebuild at edd50f8 (the slice's fifth run, top run 14)
------------------------------------------------------------

``make signoff`` ran once on a fresh clone of edd50f8 with ``build/`` empty, at the
pinned thread counts (slice 10, top 8 and 14 for the routes, sign-off -j4 and -j8),
from 19:30 to about 21:25 on this machine. It carries the reset index registers, the
top's global route margins (slew 40%, hold 25 ps, setup 25 ps in the second round) and
the swap stage's fixes described above.

.. list-table::
   :header-rows: 1

   * - item
     - slice (fifth run)
     - top (run 14)
   * - signoff run --record
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup SS / TT / FF (ps)
     - +5.9 / +120.1 / +178.3
     - +9.5 / +140.5 / +192.7
   * - hold SS / TT / FF (ps)
     - +18.8 / +11.5 / +3.4
     - +38.1 / +28.7 / +15.6
   * - clock (sign-off's figures)
     - latency 278.6 ps, skew 53.0 ps, slew 34.2 ps
     - latency 471.3 ps, skew 34.7 ps, port skew 23.4 ps, slew 21.9 ps
   * - IR drop, power
     - 0.29%, 32.9 mW
     - 1.86%, 286.1 mW
   * - cells, cell area
     - 15,746 placed (13,009 at synthesis), 3,033.8 um2
     - 24,740, 4,420.9 um2
   * - utilization (make targets)
     - 52.1% (target 52 +/- 1)
     - -

The top's stages, from its own reports (both corners in one session):

- Global route, after both repair rounds: setup +22.9 ps SS, +191.1 ps FF; hold +49.4 ps
  SS, +21.6 ps FF (the hold repair stopped short of 25 ps, ``RSZ-0064``); worst slew
  slack +104.8 ps. The two rounds added 2,379 cells over run 13's global route, most of
  them hold and design-rule buffers.
- Routed, own extraction: setup -3.5 ps SS, hold +15.0 ps FF.
- Swap stage: no hold path within 3 ps, no cell of another drive strength; 2 cells to a
  faster flavour, setup +9.5 ps SS.

Own checks of the same run: flat timing passed in func and shift at SS and FF (setup
+9.5 ps SS, hold +3.4 ps FF; every slice port non-negative in all eight placements);
targets pass (utilization 52.1%, channels 7.34 um, SLVT 6.6% / 20.2% / 8.8%, load latency
9 cycles); ``make gatesim`` passed, the four-state runs included. The figures of the
budget table's after columns and of the mission risks come from this run's flat timing.

After the run, on the same build folder: ``make release-check`` (``signoff run --release``
at both levels) gave SIGNOFF PASS for the slice (29 checks) and the top (30 checks), and
``make top-keys-check`` passed: a changed slice Liberty runs the top again from
synthesis, a changed LEF from the floorplan and a changed GDS only the GDS stage. A CI
dry run of c8d5912 on a fresh clone with an empty HOME ended CI PASS in about 8 minutes, and one of 83414ea in 6 min 29 s.
edd50f8 is tagged v1.0.
