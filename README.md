# pilchard-vlsu

`vlsu` is the eight-port strided vector memory of a baseband vector DSP, in ASAP7 at
1.2288 GHz (813.8 ps). It holds 64 KB as 8192 elements of 64 bits in 32
`fakeram_256x64` macros and serves eight vector lanes with one 64-bit element each per
cycle. A 512-element stream whose stride is an odd multiple of 1, 2, 4, 8, 16 or 32
issues in 64 cycles with no bank conflict, from any base; other strides run in order
through per-section arbitration. The block is built as eight hardened lane slices
(`vlsu_slice`, a port and a memory section each) placed as four mirrored pairs around a
spine of stations, crossbars and a front end.

![routed top, run 10](runs/top_route.png)

The routed top of run 10, the last top to pass sign-off (routing metals only).

## Status

The last state that passed sign-off at both levels is top run 10 with the slice's second
run (commit 72193c5). The present design is not signed off.

`make signoff` ran once from a clean checkout of cb774cc (runs/clean_rebuild.rst):

- Slice run 4: SIGNOFF PASS (28 checks), utilization 51.9% by `make targets`, clock slew
  51.9 ps at TT after the clock tree's split of far leaves, setup +7.2 ps SS, hold
  +0.6 ps SS.
- Top run 12: SIGNOFF FAIL on electrical: scan-enable slew in station 7, 51 pins over,
  worst 400 ps at SS against 320. Setup +5.2 ps SS, hold +2.8 ps FF, IR drop 1.92%.
- Own checks: flat timing passes in both modes at SS and FF; targets pass; views 104
  pass. Gate-level four-state runs fail at both levels (`lane_st_req_index` unknown after
  the store), not yet traced.

The release waits for both misses to be fixed and `make signoff` to pass on one commit.

## Targets and results

Each figure names its run and the commit that built it. Slice run 3 is the third run at
d21e2fd; top run 10 and the slice's second run are at 72193c5.

| target | limit | measured | run, commit |
|---|---|---|---|
| slice timing, routed and extracted (5% OCV, 25 ps uncertainty) | no negative slack | setup +8.4 / +122.7 / +182.4 ps SS / TT / FF; hold +13.2 / +9.7 / +3.4 ps; the same in shift mode | slice run 3, d21e2fd |
| slice clock slew | 60 ps | 75.6 ps at TT, 36 of 4,791 pins over (fails) | slice run 3, d21e2fd |
| slice utilization (cells, taps and macros over the L-shaped core) | 52 +/- 1% | 52.0% (`make targets`) | slice run 3, d21e2fd |
| slice die | at most 13,000 um2 | 12,816 um2 (144.72 x 88.56 um) | slice run 3, d21e2fd |
| slice static IR drop | 0.5% | 0.27%, power 33.0 mW at SS | slice run 3, d21e2fd |
| slice layout checks | no marker | 0 router, 0 deck markers; lvs 7 of 7 | slice run 3, d21e2fd |
| top timing, routed and extracted | no negative slack | setup +5.7 / +133.9 / +190.8 ps SS / TT / FF; hold +27.3 / +18.0 / +5.6 ps | top run 10, 72193c5 |
| top clock | | latency 475.7 ps SS, skew 37.0 ps, port skew 26.3 ps, slew 23.1 ps | top run 10, 72193c5 |
| top static IR drop | 2% | 1.72% VDD, 1.66% VSS; power 286.9 mW at SS | top run 10, 72193c5 |
| top layout checks | no marker | drc 0 in the judged rules; lvs 7 of 7 | top run 10, 72193c5 |
| flat timing of both levels, all eight placements | no negative slack | setup +5.7 ps SS; hold +5.6 ps FF; every slice port non-negative at SS and FF (doc/budget_ports.rst) | top run 10 with the slice's second run, 72193c5 |
| channels between slices | at most 12 um | 7.34 um | top run 10, 72193c5 |
| conflict-free stream | 64 cycles | 64 | `make bench-top` at this commit |
| load latency to the lane's capture | at most 11 cycles | 9 | `make bench-top` at this commit |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make coverage` at c620ab7 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make mutants` at c620ab7 |
| SLVT share | at most 35% | slice 6.8%, top 22.0%, 9.0% in all | top run 10 with the slice's second run, 72193c5 |
| scan chains | about 1,000 flops | slice 6 chains of 798 or 799; top 4 of 870 or 871 | slice run 3; top run 10 |
| access order | conflict-free for x = 0..5 | 258,048 of 258,048 cases | `make model` |
| CI | about 20 minutes | 13 min 26 s, on a machine busy with two routes | dry run of 0ee909d |

## Closed and open

Closed since the last sign-off:

- The two RTL changes that waited under the freeze, with bench, coverage and mutants on
  the new RTL (runs/mutants.rst). The freeze stands with no change waiting.
- The slice at 52.0% utilization, its outline derived from the measured growth from
  synthesis to route (the specification, section Floorplan), and the cause of its hold
  and repair buffers (runs/slice_hold_buffers.rst).
- The rebudget, once, from flat timing of both routed levels in all eight placements at
  SS and FF, with a generated per-port table (doc/budgets.rst, doc/budget_ports.rst).
- Swap stages on the routed database at both levels; `make top-eco` left the repository.
- Stage keys by content through the top: `make top-keys-check` shows a changed slice view
  running the top again from the stage that reads it.
- The hand-off views (`make views`), the mission-risk figures in flat timing
  (runs/mission_risks.rst), one run table (runs/table.rst) and CI at about 13 minutes.

Open:

- The slice's third run fails clock slew at TT. The fix (the clock tree splits a leaf
  with far sinks) is in the flow and was built once, but its sign-off was not run.
- The top was built on the third run's views (run 11), not on the fixed slice's.
- `make signoff` from a clean checkout on one commit, `signoff run --release` at both
  levels, and release 1.0.
- The budget table's columns after the rebudget, and the mission risks on the final run,
  wait for that build; the present figures are run 10's.
- The integration notes (doc/integration.rst) describe run 10 and the slice's second run.
- The hold buffers' at-cause fixes (scan chains refilled by clock gate tree, slower
  launching flops on scan hops) were measured but not built; they would recover about
  60 um2 of the slice's 116 um2 of hold buffers.
- Five mutants survive, each argued unobservable at the ports (runs/mutants.rst).
- The spine is 60 um, not the plan's 40 um, because the crossbar's wires overflowed 40 um
  (runs/top_place.rst).
- The swap stages' own sessions lose the parasitics of swapped cells' nets, so their
  timing after the swaps is read from the final stage's extraction instead.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), Python 3 with NumPy, and rumur (Debian package `rumur`).

## Commands

The test command, which CI runs:

    make ci

It runs, side by side, the bench at both levels, the mutants and coverage, the model's
sample, the slice's flow through placement with its checks and their damage cases, and
`signoff run --early` on the placed slice and the synthesized top.

The whole sign-off from the committed files:

    make signoff

It builds the slice to its GDS and views (`make slice-final`), runs the slice's sign-off
beside the top's build (`make top-gds`), checks the top's feed points against its
floorplan (`make top-power-check`), runs the top's sign-off, then the project's own
checks (`make own-checks`: flat timing of both levels with the mission risks, and the
targets), the netlist simulations (`make gatesim`) and the hand-off views (`make
views`). Both sign-off runs write runs/signoff.csv; `make release-check` then applies
the release bars at both levels.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` |
| `make model` | the exhaustive access-order check and both Murphi models |
| `make slice-place`, `make top-place` | the flows through placement |
| `make slice-swap`, `make top-swap` | threshold voltage swaps on the routed level |
| `make flat-budgets` | the budget table's figures and the generated per-port table |
| `make top-keys-check` | a changed slice view must run the top again from the stage that reads it |
| `make top-power-sources` | rewrites the top's sign-off feed points from its power grid |
| `make top-correlate-rc` | fits the global route's layer RC to a routed top |
| `make views`, `make views-fails` | the hand-off views and their read-back checks |
| `make own-checks-fails`, `make gatesim-fails`, `make slice-check-fails`, `make slice-guides-fails`, `make slice-swap-fails`, `make top-check-fails`, `make top-swap-fails`, `make top-readers-fail` | each own check failing on a damaged input |

`make top-gds TOP_DRY=1` tells, stage by stage, whether the top would run again.

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, budget table and per-port table, review table |
| rtl/, tb/, model/ | SystemVerilog, testbench, Python reference model and Murphi models |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | the flow's stages by level, and the hand-off views |
| signoff/ | sign-off configurations and the specification's locked limits |
| runs/ | run table, run records, layout pictures, sign-off record |
| scripts/, tests/cases/ | the project's own checks and the damaged inputs they are seen to fail on |
