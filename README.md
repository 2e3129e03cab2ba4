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
its full sign-off run, repeated in this pass, ends with 25 checks passed and two open,
each in signoff/pending: rtl, where the check pairs two store-queue rows with RTL
entries of the same name, and electrical, seven pins over the slew limit. The top is
placed, given its clock tree and globally routed with no overflow on the routed slice's
views (run 8). Its detailed route took 5 h 10 min, from 20,106 markers after the first
pass to none after pass 32, the last hundreds of them all in two small crowded areas of
the spine. The top is filled and streamed to GDS (`make top-gds`), and on its own
extraction misses setup at SS by 90.9 ps. Its sign-off run is not done. The RTL is
frozen (the specification, section RTL freeze).

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| slice timing at 813.8 ps, routed and extracted (5% OCV, 25 ps uncertainty) | no negative slack | setup +6.8 ps SS, +254.0 ps FF; hold +3.1 ps worst corner; 0 router and 0 deck markers | `signoff run signoff/vlsu_slice.toml`, runs/slice_route.rst |
| slice electrical | Liberty's 320 ps slew | 7 pins over at SS, worst 399.7 ps | same run; pending |
| slice clock | | insertion 285.7 ps SS, skew 29.9 ps, port skew 15.9 ps, slew 41.2 ps | same run |
| slice static IR drop | 0.5% | 0.27% (1.69 mV), power 33.05 mW at SS | same run |
| top timing at global route, on the slice's routed views | no negative slack | setup +10.1 ps SS, +187.4 ps FF; hold +12.4 / +5.1 ps; no overflow after seven congestion rounds | `make top-route`, run 8, runs/top_route.rst |
| top crossbar congestion at placement (global route, no congestion rounds) | | 8,340 overflow, from 168,045 in run 7 | scratch readings of run 8, runs/top_route.rst |
| top detailed route | no marker | 0 markers after 32 passes (5 h 10 min, 12 threads); GDS of 217 cells | `make top-gds`, run 8, runs/top_route.rst |
| top timing routed, the flow's own extraction (both corners in one session) | no negative slack | setup -90.9 ps SS (TNS -2,580.9 ps), +185.6 ps FF; hold +19.1 / +2.8 ps | final stage of run 8, runs/top_route.rst |
| conflict-free stream | 64 cycles | 64 (`bench_stream_cycles`) | `make bench-top`, run `test=workload` |
| load latency to the lane's capture | at most 11 cycles | 9 (`bench_load_latency`) | `make bench-top`, run `test=workload` |
| slice utilization (cells, taps and macros over the L-shaped core) | 52% | 51.9% placed, 55.4% routed | `make target-utilization` |
| SLVT share | at most 35% | slice 6.2%, top 23.5% placed | `make targets` on the placed levels |
| scan chains | about 1,000 flops at most | slice: 6 chains of 805 or 806; top: 4 chains of 870 or 871, reordered by clock leaf at both levels; all 52 shift clean | `make gatesim` on the routed slice's netlist and the top's at global route (run 8) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage`, and the slice's sign-off run |
| four-state reset | no control output unknown after reset | none unknown, slice routed, top at global route (run 8) | `make gatesim`; the top's with `TOP_NETLIST` from its global route |
| netlist simulation from random starts (slice) | the bench passes on both netlists | 24 of 24 runs | `signoff run signoff/vlsu_slice.toml` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants` |
| slice cells | about 22,000 (estimate) | 13,168 at synthesis, 15,773 placed | sign-off run of the slice |
| top cells | about 17,000 (estimate) | 16,102 at synthesis, 20,965 placed, 22,205 at global route (run 8) | runs/top_synth.rst, runs/top_table.rst |
| access order | conflict-free for x = 0..5 | 258,048 of 258,048 cases | `make model` |
| top IR drop, flat timing, channels | | not run on routed data yet | |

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
- Top: the sign-off run, the drop analysis and flat timing on routed data are not done.
  The routed top misses setup at SS by 90.9 ps on the flow's own extraction, against
  +10.1 ps at global route. 155 endpoints miss, over all eight stations. The worst
  path loses 54 ps to the register tree's skew and runs through single-strength drivers
  on the routed wires across the spine (runs/top_route.rst). Run 8's detailed route
  took 5 h 10 min on 12 threads (runs/top_route.rst).
  From its tenth pass on, all its markers lay in two areas of 10 by 20 um at the
  spine's middle, where the data select cells of stations 4 and 5 stand at 65% to 71%
  of the area with 17 to 18 pins a square micron, against 3 nearby. The passes there
  run on one or two threads, 4 to 18 minutes each. The pile is made in the place
  stage's repair step, mostly of BUFx16f repair buffers, and why is not read yet. The
  crossbar's buses now take places spread over the spine, which cleared the global
  route's overflow, at 4,224.6 um2 of cells against 3,036.3 in run 7.
- The budget table's column before the rebudget needs flat timing on the routed top.
- Five mutants survive; each is argued unobservable at the ports in the mutant record
  (runs/mutants.rst). Two of them point at logic that does no work, which waits for the
  next pass under the RTL freeze (the specification, section RTL freeze).
- The spine is 60 um wide, not the plan's 40 um, because the crossbar's 1,472 wires
  along it overflowed 40 um (runs/top_place.rst, run 1).
- The slice comes to 13,168 cells at synthesis at the largest queue depth the plan
  allows, against the plan's estimate of about 22,000.
