Clean rebuild at cb774cc (slice run 4, top run 12)
===================================================

``make signoff`` ran once on a fresh clone of cb774cc with ``build/`` empty, at the
pinned thread counts (slice 10, top 8 and 14 for the routes, sign-off -j4 and -j8). It
built both levels to GDS, ran ``signoff run --record`` on each, then the own checks, the
netlist runs and the hand-off views. The slice took 14 minutes to its views (synthesis
11:27, final 11:41); its sign-off 10 minutes. The run wrote runs/signoff.csv.

Results
-------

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
-----------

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
-----------

- Flat timing (four sessions side by side, 68 s each): FLAT TIMING PASSED in func and
  shift at SS and FF; worst hold 3.9 ps at FF.
- ``make targets``: slice utilization 51.9%, channels 7.34 um widest (12 allowed), SLVT
  6.3% / 22.2% / 8.7%, load latency 9 cycles.
- ``make views``: 104 checks pass, 0 fail.

Not run
-------

``signoff run --release`` at either level, the after columns of the budget table, and
the mission risks on this run: the top is not signed off.
