# pilchard-vlsu

`vlsu` is the eight-port strided vector memory of a baseband vector DSP, in ASAP7 at
1.2288 GHz (813.8 ps). It holds 64 KB as 8192 elements of 64 bits in 32
`fakeram_256x64` macros, and serves eight vector lanes with one 64-bit element each per
cycle. A 512-element stream whose stride is an odd multiple of 1, 2, 4, 8, 16 or 32
issues in 64 cycles with no bank conflict, from any base; other strides run in order
through per-section arbitration. The block is built as eight hardened lane slices
(`vlsu_slice`, a port and a memory section each) placed as four mirrored pairs around a
spine of stations, crossbars and a front end.

![routed slice](runs/slice_route.png)

The routed slice, routing metals only (above); the placed top is in runs/top_place.png and the routed top in runs/top_route.png.

The design is **not signed off**. The slice is routed, filled and streamed to GDS, and
its full sign-off run ends with 25 checks passed and two open, each in signoff/pending:
rtl, where the check pairs two store-queue rows with RTL entries of the same name, and
electrical, seven pins over the slew limit. The top is routed, filled and streamed to
GDS (run 9, `make top-gds`), and its full sign-off run (both modes, three corners) ends
with the misses listed in signoff/pending: setup at SS by 59.9 ps, hold at FF by 6.0 ps,
19 pins over the slew limit at SS, a static drop of 3.8% against 2%, and the mixed test's
netlist simulation; the slice's open items keep the top's level check open. Run 9's
detailed route took 1 h 35 min, against 5 h 10 min for run 8, once a legalisation pile
in the spine was found and removed (runs/top_signoff.rst, runs/top_route.rst). The RTL
is frozen (the specification, section RTL freeze).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| slice timing at 813.8 ps, routed and extracted (5% OCV, 25 ps uncertainty) | no negative slack | setup +6.8 ps SS, +254.0 ps FF; hold +3.1 ps worst corner; 0 router and 0 deck markers | `signoff run signoff/vlsu_slice.toml`, runs/slice_route.rst |
| slice electrical | Liberty's 320 ps slew | 7 pins over at SS, worst 399.7 ps | same run; pending |
| slice clock | | insertion 285.7 ps SS, skew 29.9 ps, port skew 15.9 ps, slew 41.2 ps | same run |
| slice static IR drop | 0.5% | 0.27% (1.69 mV), power 33.05 mW at SS | same run |
| top timing at global route, on the slice's routed views | no negative slack | setup +10.9 ps SS, +189.5 ps FF; hold +23.9 / +5.0 ps; no overflow after one congestion round (run 8: seven) | `make top-grt`, run 9, runs/top_route.rst |
| top crossbar congestion at placement (global route, no congestion rounds) | | 8,340 overflow, from 168,045 in run 7 | scratch readings of run 8, runs/top_route.rst |
| top detailed route | no marker | 0 markers after 7 passes (1 h 35 min, 12 threads; run 8: 32 passes, 5 h 10 min); GDS of 216 cells | `make top-gds`, run 9, runs/top_route.rst |
| top timing routed, the flow's own extraction (both corners in one session) | no negative slack | setup -59.9 ps SS (TNS -692.2 ps), +196.9 ps FF; hold +22.0 / -6.0 ps | final stage of run 9, runs/top_route.rst |
| top sign-off timing, both modes | no negative slack | setup -59.9 ps SS (41 of 9,070 endpoints), +134.1 ps TT, +196.9 ps FF; hold +22.0 / +5.7 / -6.0 ps SS / TT / FF (59 endpoints at FF); the same in shift mode but setup +734.3 ps SS | `signoff run signoff/vlsu.toml`, run 9, runs/top_signoff.rst; pending |
| top electrical | Liberty's 320 ps slew | 19 pins over at SS, worst 393.2 ps at a port input buffer | same run; pending |
| top clock | | latency 483.0 ps SS, skew 45.0 ps, port skew 25.7 ps, slew 23.3 ps (run 8: 498.0, 78.2, 48.4, 33.6) | same run |
| top static IR drop, 192 feed points a net | 2% | 3.84% (24.2 mV) on VSS, 3.63% on VDD, worst inside slices 5 and 7 (run 8: 4.12% at its legalisation pile); power 286.6 mW at SS | same run; pending |
| top layout checks | no marker | drc: 0 in the judged rules on 267 of 1,332 windows (79,118 markers in 16 rules that stock blocks break too, not judged); lvs: 7 of 7, traced to the cells' pins | same run |
| top netlist simulation from random starts | the bench passes on both netlists | 23 of 24: the mixed test fails on the final netlist from every start | same run; pending |
| conflict-free stream | 64 cycles | 64 (`bench_stream_cycles`) | `make bench-top`, run `test=workload` |
| load latency to the lane's capture | at most 11 cycles | 9 (`bench_load_latency`) | `make bench-top`, run `test=workload` |
| slice utilization (cells, taps and macros over the L-shaped core) | 52% | 51.9% placed, 55.4% routed | `make target-utilization` |
| SLVT share | at most 35% | slice 6.3%, top 22.0%, both levels 8.6% (routed slice, run 9) | `make targets` |
| scan chains | about 1,000 flops at most | slice: 6 chains of 805 or 806; top: 4 chains of 870 or 871, reordered by clock leaf at both levels; all 52 shift clean through both final netlists | `make gatesim` on the routed slice and run 9's final netlist |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage`, and the slice's sign-off run |
| four-state reset | no control output unknown after reset | none unknown, both final netlists (slice routed, top run 9) | `make gatesim` |
| netlist simulation from random starts (slice) | the bench passes on both netlists | 24 of 24 runs | `signoff run signoff/vlsu_slice.toml` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants` |
| slice cells | about 22,000 (estimate) | 13,168 at synthesis, 15,773 placed | sign-off run of the slice |
| top cells | about 17,000 (estimate) | 16,102 at synthesis, 20,965 placed, 22,218 at global route (run 9) | runs/top_synth.rst, runs/top_table.rst |
| access order | conflict-free for x = 0..5 | 258,048 of 258,048 cases | `make model` |
| flat timing across both levels (both final netlists, each slice's SPEF by its instance, SS and FF, sta) | no negative slack | func: setup -59.9 ps SS, +180.1 ps FF; hold +15.8 ps SS, -6.0 ps FF; shift: hold -6.0 ps FF; register clock arrival over both levels 483.0 to 489.6 ps mean at SS, skew 61.4 ps | `make own-checks`, run 9; the same paths as sign-off's |
| channels between slices | at most 12 um | widest 7.34 um of 18 gaps (spine 60.05 um) | `make targets`, run 9 |

The slice is well under the plan's estimate of 22,000 cells even at the largest queue
depth the plan allows (24); nothing was added to reach a size.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface description, review table, budget table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench (tb/models holds local simulation models of kit cells, for runs outside sign-off) |
| model/ | Python reference model, access-order check, Murphi models |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS settings and the project's own Tcl stages, by level |
| signoff/ | sign-off configurations and the specification's locked limits |
| runs/ | run tables, run records, layout pictures |
| scripts/, tests/cases/ | the floorplan and scan check, and the bad inputs that it is seen to fail on |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7
platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with
NumPy, and rumur (Debian package `rumur`).

## Commands

The test command, which CI runs:

    make ci

It runs the bench at both levels, the mutants and coverage (`signoff run --only
lock,design,bench`, `--only mutants`, `--only coverage`), the model's sample, the slice's
flow through placement with its constraint, placement, macro and supply checks and the
floorplan and scan check (each also seen failing on a damaged copy), and `signoff run
--early` on the placed slice and the synthesized top.

The whole sign-off:

    make signoff

It builds the slice to its GDS and views (`make slice-final`) and the top to its GDS
(`make top-gds`), runs `signoff run` on the slice and then on the top, and then the
project's own checks for what the command does not measure: flat timing across both
levels in OpenSTA and the target scripts (`make own-checks`: utilization, channels,
SLVT share, load latency, clock arrival across the levels) and the netlist simulations
(`make gatesim`: a scan shift through every chain of both levels, and a four-state
Icarus run from an all-unknown start in which no control output may stay unknown after
reset). `make own-checks-fails` and `make gatesim-fails` show each of those checks
failing on a damaged input.

`make top-eco` runs the ECO stage on the routed top: its parasitics in a session of their
own, then slew, setup and hold repair on the routed wires, legalisation of the changed
cells alone and a detailed route of their nets. It is a trial, and its database does not
feed the final stage yet.

Other targets: `make model` (the exhaustive order check and both Murphi models, about
five minutes), `make slice-place`, `make top-place`, `make coverage`.

## Open items

The sign-off rows that fail stand in signoff/pending with their figures.

- Slice, electrical: seven pins over the 320 ps slew limit at SS on the SRAM write-data
  nets (worst 399.7 ps). The route stage's reroute after hold repair takes these nets
  around the crowded strip under the SRAMs at twice their length, and nothing repairs
  slew after it. Two repair trials on the routed slice did not come out clean
  (runs/slice_eco.rst). A second slew repair after that reroute cleared every slew item
  in a trial rerun of the whole slice (runs/slice_fixes.rst).
- Slice, rtl: 61 of 4,880 registers differ by name only. Synthesis widens the store
  queue's address and index memories into rows of eight entries, and the check pairs
  rows 1 and 2 with RTL entries 1 and 2; with entry names it proves them
  (runs/slice_rtl_registers.rst). Mapping those memories with `memory -nowiden` in
  synthesis's canonicalize hook passed the item in the same trial rerun.
- Neither slice fix is in the flow yet. The trial rerun failed on three new points of
  its layout: six M4 shorts at the fourth SRAM's pin edge, hold in shift mode from
  `scan_en` (-2.8 ps at SS, -7.0 ps at TT) and 82 ps of clock slew at the lane data input
  registers (runs/slice_fixes.rst). Every change to the slice's views also reruns the
  top.
- Slice, shift mode: no stage of the slice flow times `scan_en`, so no stage repairs hold
  on its paths. The committed slice's worst hold in shift mode is +3.1 ps at sign-off,
  with no repair behind it.
- Slice utilization is 55.4% routed against the plan's 52%, after 1,041 hold buffers,
  131 repair buffers and the clock tree.
- Top, setup: -59.9 ps at SS on run 9 (41 endpoints), at sign-off and on the flow's own
  extraction alike. The worst paths end on the stations' clock gate enables, whose clock
  arrives about 180 ps before the launching registers' (runs/top_route.rst). Global
  route read +10.9 ps; the routed wires take the rest.
- Top, hold: -6.0 ps at FF in both modes (59 endpoints, station data registers to station
  scan data pins), made by the detailed route after the last hold repair.
- Top, slew: 19 pins over 320 ps at SS, worst 393.2 ps at a port input buffer.
- The ECO stage (`make top-eco`) repairs those three on the routed wires and routes only
  the changed nets again. It is a trial and does not feed the final stage: on run 9 it
  changed 211 cells and read +10.0 ps of setup on its estimate; its detailed route read
  6,807 markers after its first pass and 433 after its second, and was stopped in its
  third at the end of this pass (runs/top_signoff.rst). Its first two
  versions failed: an incremental global route on the loaded database had not ended
  after 35 minutes, and a detailed route after extraction in the same session read
  over a million markers, since extraction drops the router's patches; the stage now
  extracts in a session of its own and leaves guides only on the changed nets.
- Top, drop: 3.84% against 2% on run 9, worst inside slices 5 and 7 beside the spine,
  with the grid's 192 bump feed points a net carrying 286.6 mW. The grid needs more feed
  or metal before the next run.
- Top, netlist simulation: the mixed test fails on the final netlist from every start.
  The bench sets `rst_n` by a non-blocking assignment at a rising edge, and Verilator
  shows the new value at that edge to the scoreboard but not to the netlist's register
  behind its gates, so a one-cycle reset pulse is counted one edge apart
  (runs/top_signoff.rst). Moving `rst_n` to the falling edge passed the test but broke
  the reset test's own scenario check, so the bench fix is open.
- Run 8's slow detailed route (5 h 10 min) and its drop of 4.1% came from one step: with
  the stations' regions, the repair step's first legalisation stacked cells at the
  regions' ends, up to 68% of a 10 by 20 um area. Run 9 drops the regions before it
  (largest move 3.9 um against 37.3), and its route took 1 h 35 min.
- The budget table's column before the rebudget is filled from run 9's flat timing; the
  rebudget itself is not done.
- Top scan inputs: the mission SDC's false path on them rests on the chain trace, which
  fails any scan input that reaches a pin off the scan path (`make gatesim`, seen
  failing on a damaged netlist in `make gatesim-fails`).
- Five mutants survive; each is argued unobservable at the ports in the mutant record
  (runs/mutants.rst). Two of them point at logic that does no work, which waits for the
  next pass under the RTL freeze (the specification, section RTL freeze).
- The spine is 60 um wide, not the plan's 40 um, because the crossbar's 1,472 wires
  along it overflowed 40 um (runs/top_place.rst, run 1).
- The slice comes to 13,168 cells at synthesis at the largest queue depth the plan
  allows, against the plan's estimate of about 22,000.
