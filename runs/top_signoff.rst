Sign-off runs of the top
========================

Every run is ``signoff run signoff/vlsu.toml`` (signoff 1.6d) on the run's final
database and GDS from ``make top-gds``, with the slice's views and GDS beside it, both
modes (``func`` and ``shift``) at SS, TT and FF. The runs with ``--record`` wrote their
figures into the project's sign-off record.

Run 8
-----

The run took 39 min 34 s on 12 jobs and ended SIGNOFF FAIL with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - structure
     - fail
     - 30 unread inputs, the command packet's unused bits
   * - crossings
     - fail
     - 48 unlisted, each scan input into a slice's scan input in mission mode
   * - electrical
     - fail
     - 49 pins over 320 ps at SS, worst 422.5 ps at ``u_station5/_0970_/D``
   * - slack
     - fail
     - setup -90.9 ps at SS on 155 of 9,070 endpoints (TNS -2,581 ps), hold -45.0 ps at SS
       in ``shift`` on 4 endpoints, from ``scan_in[50]`` to the front end's command skid
       register
   * - gatesim
     - fail
     - 23 of 24, ``final/test=mixed,seed=10`` from every start
   * - ir
     - fail
     - 4.12% (26.0 mV) on VDD, 4.00% on VSS, against 2%
   * - levels
     - open
     - the slice's own run is open
   * - drc, lvs and 20 others
     - pass
     - 0 markers in the judged rules on 267 of the die's 1,332 windows, power 287.6 mW
       (264.4 mW of it the slices'), clock latency 498.0 ps at SS with 78.2 ps of skew

Each miss and its fix:

- Structure and crossings were configuration. The interface description (Command link)
  says that unused packet bits are ignored, and the scan inputs carry nothing in mission
  mode. The top's sign-off configuration lists both with their reasons.
- The slew misses, the drop and the detailed route's slow tail share one cause. A replay
  of the place stage's repair step, with a probe of cell area after each of its steps,
  showed the pile appearing in its first ``detailed_placement``. In a 10 by 20 um window
  at (180, 160) um the cell area went from 21% to 68%, with the cells taken from 20 um
  further down in the same station region (33% to 3%), although the station regions are
  only 14 to 24% full. With the regions taken off, the same legalisation moved no cell
  more than 3.9 um (37.3 um with them) and made no pile. Run 9 drops the regions before
  that step.
- Setup closes by sizing on the routed wires. A trial of the ECO stage on the routed
  database read +10.0 ps on its estimate after 112 resizings and 209 slew buffers.
- The mission SDC gives the scan inputs a false path, and the flow timed only that SDC,
  so no stage repaired their hold. Run 9's flow keeps their hold in its own constraints.
- The netlist simulation failed on the bench's input timing (the last section).

Run 9
-----

The run took 65 min on 10 jobs, with the configuration's new allowance for the command
packet's unused bits and its crossing entry for the scan inputs. It ended SIGNOFF FAIL
with 24 checks passed, and each miss had its row in the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - run 8
     - run 9
   * - structure, crossings
     - fail (configuration)
     - pass
   * - setup, SS / TT / FF (func)
     - -90.9 / +118.7 / +185.6 ps
     - -59.9 / +134.1 / +196.9 ps, 41 endpoints at SS (TNS -692.2 ps)
   * - hold, SS / TT / FF (func)
     - +19.1 / +11.4 / +2.8 ps
     - +22.0 / +5.7 / -6.0 ps, 59 endpoints at FF
   * - hold in shift, worst corner
     - -45.0 ps (scan inputs)
     - -6.0 ps at FF, the same paths as in func
   * - slew over 320 ps at SS
     - 49 pins, worst 422.5 ps
     - 19 pins, worst 393.2 ps (port input buffer ``input7120``)
   * - static drop, worst net
     - 4.12% (VDD)
     - 3.84% (VSS), 3.63% VDD
   * - clock latency / skew / port skew / slew at SS
     - 498.0 / 78.2 / 48.4 / 33.6 ps
     - 483.0 / 45.0 / 25.7 / 23.3 ps
   * - power at SS
     - 287.6 mW
     - 286.6 mW
   * - netlist simulation
     - 23 of 24
     - 23 of 24 (the same test)

The worst drop now lay inside the slices beside the spine (slices 5 and 7 at x 272.5 and
272.7 um) rather than at a pile of cells. The grid and its 192 feed points a net carry
286.6 mW, of which the slices draw 264.4 mW, so the grid needed more feed or metal, which
run 10 gives it (the record of the top's routed runs).

The ECO stage (repair of slew, setup and hold on the routed wires, with only the changed
nets routed again) changed 211 cells on run 9 (69 slew buffers, 48 resizings, 81 hold
buffers) and read +10.0 ps of setup and +5.0 ps of hold on its estimate. Its detailed
route on 8 threads read 6,807 markers after pass 0 and 433 after pass 1, and pass 2 stood
at 30% for over 20 minutes when the session ended it. It stays a trial outside the flow.

Run 10
------

Run 10 is the top with the denser grid, the fitted layer RC, the 12 ps hold margin and
the swap stage, signed off with the views and GDS of the slice's second run. The first
run on run 10 had read the first run's slice GDS inside the top and failed lvs on it, so
the top's GDS was streamed again with the new slice's. The run with ``--record`` on 10
jobs took 50 min and ended SIGNOFF PASS with 29 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - run 9
     - run 10
   * - setup, SS / TT / FF (func)
     - -59.9 / +134.1 / +196.9 ps
     - +5.7 / +133.9 / +190.8 ps
   * - hold, SS / TT / FF (func)
     - +22.0 / +5.7 / -6.0 ps
     - +27.3 / +18.0 / +5.6 ps
   * - hold, SS / TT / FF (shift)
     - the same as func
     - +27.3 / +14.1 / +5.6 ps
   * - slew
     - 19 pins over at SS, worst 393.2 ps
     - no pin over
   * - static drop, worst net
     - 3.84% (VSS)
     - 1.72% (VDD, 10.9 mV), 1.66% VSS, fed at 384 points a net
   * - clock latency / skew / port skew / slew at SS
     - 483.0 / 45.0 / 25.7 / 23.3 ps
     - 475.7 / 37.0 / 26.3 / 23.1 ps
   * - power at SS
     - 286.6 mW
     - 286.9 mW
   * - drc (judged rules), lvs
     - pass, pass
     - pass on 267 of 1,332 windows, pass (7 of 7)
   * - netlist simulation
     - 23 of 24
     - 24 of 24
   * - levels
     - open (the slice's two rows)
     - pass

The deck's stock rules, which sign-off reports and does not judge, marked 148,733 shapes
against 79,118 on run 9, since the denser grid's straps and vias lie in every window.
Two earlier runs on run 10 were stopped. The one before the swap stage read setup
-31.1 ps at SS on 14 endpoints, three port input buffers over the slew limit (worst
344.7 ps), hold +5.2 ps at FF and a drop of 1.68%. The one on the swap stage's first
database failed its parasitics check on 39 nets without wires (the record of the top's
routed runs gives the fix).

The bench's input timing
------------------------

The mixed test of run 8 ended its reset sequences with a one-cycle reset pulse, set by a
non-blocking assignment at a rising edge. In the Verilator netlist simulation the
routed netlist's ``cmd_ready`` register, whose data passes through hold buffers, an OR4
and an AOI211, took the pulse one edge later than the scoreboard counted. The
synthesized netlist, whose register reads ``rst_n`` directly, passed, and the same
netlist in Icarus Verilog dropped ``cmd_ready`` at the edge that sampled the pulse. The
bench had changed the design's inputs at the rising edge that samples them, and the
scenarios were aligned to Verilator's order for that case.

Every input of the design now changes at the falling edge. The lanes and the sequencer
decide at the rising edge into registers of their own and drive the ports from those at
the next falling edge, and the scoreboard, the lanes and the watchdog sample at the
rising edge, at which nothing that the bench drives moves. The clock starts high, so
that each step reaches the design at the edge at which the RTL simulation had taken it.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - hash of every port at each rising edge, all twelve bench runs, before and after
     - equal in every run
   * - bench inputs that change while ``clk`` is high
     - 6,196 to 39,336 a run before, none after
   * - ``--only lock,design,bench``, coverage and mutants, top and slice
     - pass, with the same figures and mutant verdicts as on run 9
   * - ``--only gatesim``, top (run 9's netlists) and slice
     - 24 of 24 items each

Icarus Verilog 13 does not compile the bench (unpacked structures, selects of a
function's result), so no run of the new bench was made in Icarus. The top's check in
this table ran on run 9's netlists, since run 10's were being built, and run 10's full
sign-off then passed 24 of 24.
