# pilchard-vlsu

`vlsu` is the eight-port strided vector memory of a baseband vector DSP, in ASAP7 at
1.2288 GHz (813.8 ps). It holds 64 KB as 8192 elements of 64 bits in 32
`fakeram_256x64` macros and serves eight vector lanes with one 64-bit element each per
cycle. A 512-element stream whose stride is an odd multiple of 1, 2, 4, 8, 16 or 32
issues in 64 cycles with no bank conflict, from any base; other strides run in order
through per-section arbitration. The block is built as eight hardened lane slices
(`vlsu_slice`, a port and a memory section each) placed as four mirrored pairs around a
spine of stations, crossbars and a front end.

![routed top, run 22](runs/top_route.png)

The routed top of run 22, the build of release 1.1 (the slices are shown as their outlines).

## Status

`make signoff` ran from a fresh clone of ccd5d8f with `build/` empty, at the pinned
thread counts (runs/release_1_1.rst, section on the build of ccd5d8f), and both levels
passed:

- Slice, tenth run: SIGNOFF PASS (28 checks), setup +6.4 ps at SS, hold +4.6 ps at FF,
  utilization 51.7% by `make targets`, die 12,816 um2.
- Top, run 22: SIGNOFF PASS (29 checks), setup +5.9 ps at SS, hold +5.9 ps at FF, static
  IR drop 1.72%.
- Own checks: flat timing of both levels passes in func and shift at SS and FF (setup
  +5.9 ps SS, hold +4.6 ps FF, every slice port non-negative in all eight placements);
  every target passes; `make gatesim` passes (chains and four-state runs at both
  levels); the hand-off views are rebuilt and checked (104 pass).

runs/signoff.csv was recorded by that run, and `make release-check` then gave SIGNOFF
PASS at both levels with `--release` (slice 29 checks, top 30).
On the same build, `make lane-inputs-fails`, `make hold-trace-fails` and `make
slice-swap-fails` passed; `make own-checks-fails` stopped at ccd5d8f before its checks,
since its slice-3 case found no `u_slice3:` pin in the top's SPEF, which names the pins
through its name map. The case renames the map's entry since 2dd4461 (a test file only),
and `make own-checks-fails` then passed on the build of ccd5d8f.

**Release 1.1 is commit ccd5d8f**, signed off at both levels. Release 1.0 (edd50f8)
stays buildable from its commit.

### Release 1.2, in progress

Release 1.2 bounds the wait in the arbitrated mode: each section arbiter grants the
oldest refused header first and reserves its bank in the cycle before its reissue, so
that a request is refused at most 7 times in a row (doc/spec.rst, Arbitrated requests).
It is made as an ECO on the routed top of release 1.1 (runs/release_1_2.rst). It is
**not released**: no clean `make signoff` of it has run, and the ECO stage has not yet
reached a routed top.

- Done: the rule in the specification, with the wait bound derived (at most 8 at eight
  ports, 7 taken and reached); the Murphi check of the rule at two, three and four ports
  (`make model-priority`, 46 s), which fails with the round-robin tie-break and five
  other faults; the RTL patch eco/vlsu_arbiter.patch (60 new flops an arbiter) and the
  bench patch eco/bench.patch; `make bench-eco` passes lock, design and bench on the
  patched copy with `bench_max_refusals` 7, and `make bench-eco-fails` sees the patched
  bench fail release 1.1's arbiter at 18 refusals in a row (both on the machine of
  the release 1.2 record).
- The ECO's stages (`make eco`, mk/eco.mk, flow/eco/): synthesis of the patched top,
  the arbiters' cones taken by query, the edit (4,867 cells added, 480 of them flops,
  1,104 removed), placement in the stations with every other cell locked, the new flops
  joined to their strips' chains (990, 990, 991 and 990 flops, at most 1,000), the
  clock from each station's nearest free leaf, hold repair of the changed nets and a
  budget step on the slice outputs, then route, fill, outputs and GDS. Its incremental
  global route did not end (about two hours on one thread, stopped), so
  the route, final and GDS stages have not run, and the ECO top's sign-off
  (`signoff/vlsu_eco.toml`), own checks, gatesim and views have not run.
- `make signoff` now builds release 1.1's slice and top, applies the ECO, and runs the
  slice's sign-off and the ECO top's, then the own checks, gatesim and views on the ECO
  top; `make release-check` applies the release bars to `vlsu_slice` and `vlsu_eco`.
  Until the ECO stage routes, `make signoff` fails at `make eco`.

Builds differ between hosts. Two builds of one commit on two hosts of this workplace
gave two slices: every stage up to the power grid is the same, and the slice's
placement first differs in its mirroring step (DPL-0020, 6,112 against 6,113
instances mirrored), which turns one store-queue flop; every later stage differs from
there (runs/release_1_2.rst, Two hosts, two slices). Each host repeats its own build
byte for byte at the pinned thread counts, and no setting of the step fixes it. The
slice passes sign-off with both outcomes (setup +7.212 ps SS and hold +4.081 ps FF on
AMD EPYC with AVX2 and no AVX-512, the machine of the release 1.2 record and the one before it; +6.4 /
+4.6 ps on the host of the tenth run, which was not named), so a release is held to a
clean `make signoff` on the host that runs it, and each run record names its host
(`scripts/host.sh`).

### Releases

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | edd50f8 | the first signed-off block | `make signoff` on a fresh clone of edd50f8: the slice's fifth run and top run 14, both SIGNOFF PASS, `make release-check` PASS |
| 1.1 | ccd5d8f | the top's clock balanced to the slices' mean; hold repaired to measured margins, none on the lane inputs at the top; RVT launch flops on the slice's scan hops between clock gates; the lane inputs' buffers swapped to the slowest flavours that meet setup | `make signoff` on a fresh clone of ccd5d8f: the slice's tenth run and top run 22, both SIGNOFF PASS, own checks, gatesim and views pass, `make release-check` PASS |

Release 1.1 against release 1.0 (runs/release_1_1_figures.rst): the top's registers
clock at a mean of 463.1 ps (SS) and 288.7 ps (FF) in flat timing, the slices' at 454.2
to 458.6 and 290.8 to 294.6 ps (release 1.0: 471.3 against 483.6 to 499.0, and 293.9
against 310.1 to 321.9). The lane inputs' top share is 397.0 ps late at SS and +11.1 ps
early at FF against 470 / 0 ps (counted as the budgets are applied; doc/budgets.rst),
with no hold cell of the top on them and flat hold +23.3 ps at FF. Hold buffers fell
from 1,253 to 835 in the slice (126.5 to 83.8 um2) and from 2,452 to 136 at the top
(178.8 to 9.9 um2); cell area from 3,033.8 to 2,989.0 um2 (slice) and 4,420.9 to
4,283.0 um2 (top); power at SS from 32.95 to 32.92 mW (slice) and 286.11 to 285.89 mW
(block).

Earlier builds toward 1.1 (runs/release_1_1.rst): a7683f0 (top run 17) failed on the
VSS drop and flat hold; 9cf972b (top run 19) on flat hold (-0.7 ps); 6b0a175 passed every
step on the machine of the earlier builds (top run 20) but its build was lost with that
machine before `make release-check`, and built again on its replacement (top run 21)
missed flat hold by 7.4 ps on the lane inputs, which ccd5d8f fixes in the slice's swap
stage.

## Targets and results

Each figure names its run. The slice's tenth run and top run 22 are both from the clean
build of ccd5d8f.

| target | limit | measured | run, commit |
|---|---|---|---|
| slice timing, routed and extracted (5% OCV, 25 ps uncertainty) | no negative slack | setup +6.4 / +117.1 / +178.3 ps SS / TT / FF; hold +18.3 / +14.3 / +4.6 ps; shift mode the same hold | slice tenth run, ccd5d8f |
| slice clock | 60 ps slew | latency 289.2 ps, skew 67.2 ps, port skew 36.3 ps, slew 39.8 ps | slice tenth run, ccd5d8f |
| slice utilization (cells, taps and macros over the L-shaped core) | 52 +/- 1% | 51.7% (`make targets`) | slice tenth run, ccd5d8f |
| slice die | at most 13,000 um2 | 12,816 um2 (144.72 x 88.56 um) | slice tenth run, ccd5d8f |
| slice static IR drop | 0.5% | 0.30%, power 32.9 mW | slice tenth run, ccd5d8f |
| slice layout checks | no marker | drc and lvs pass in sign-off | slice tenth run, ccd5d8f |
| top timing, routed and extracted | no negative slack | setup +5.9 / +148.5 / +199.8 ps SS / TT / FF; hold +20.6 / +13.6 / +5.9 ps | top run 22, ccd5d8f |
| top clock | | latency 463.1 ps SS, skew 40.1 ps, port skew 29.6 ps, slew 22.0 ps | top run 22, ccd5d8f |
| top static IR drop | 2% | 1.72%; power 285.9 mW | top run 22, ccd5d8f |
| top layout checks | no marker | drc 0 in the judged rules; lvs 7 of 7 | top run 22, ccd5d8f |
| flat timing of both levels, all eight placements | no negative slack | setup +5.9 ps SS; hold +4.6 ps FF; every slice port non-negative at SS and FF (doc/budget_ports.rst) | top run 22 with the slice's tenth run |
| channels between slices | at most 12 um | 7.34 um | top run 22 |
| conflict-free stream | 64 cycles | 64 | sign-off bench, top run 22 |
| load latency to the lane's capture | at most 11 cycles | 9 | sign-off bench, top run 22 |
| arbitrated wait (release 1.2) | at most 7 refusals in a row | 7 with the patched arbiter, 18 with release 1.1's (`make bench-eco`, `make bench-eco-fails`) | patched copy, this commit; not yet on an ECO top |
| coverage | 90% of lines and branches | 4 of 4 items at both levels | `make coverage` at b564b09 |
| coverage, ECO copy | 90% of lines and branches | 100% of lines and branches (411 points, 4 excluded) | `make coverage-eco` (runs/mutants.rst, The ECO configuration) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make mutants` at b564b09 |
| mutants, ECO copy | 26 of 30, 14 of 20 | 27 of 30, 18 of 20; the arbiter's survivor proved equivalent by `make arbiter-mutant-proof` | `make mutants-eco` (runs/mutants.rst, The ECO configuration) |
| SLVT share | at most 35% | slice 7.8%, top 25.7%, 10.6% in all | top run 22 with the slice's tenth run |
| access order | conflict-free for x = 0..5 | 258,048 of 258,048 cases | `make model` |
| CI | about 20 minutes | 10 min 55 s | dry run of 965be9c on a fresh clone, empty HOME |

## Closed and open

Closed in release 1.1:

- The top's clock balanced to the slices' mean register arrival at SS and FF, from the
  mean that the slice's abstract stage writes beside its views (DR-13).
- The lane inputs within their frozen budget at both ends in all eight placements,
  counted as the timer applies the budgets (397.0 ps late, +11.1 ps early), with no hold
  cell of the top on them and flat hold +23.3 ps at FF (DR-14).
- Hold repaired to measured margins: the top at 12 ps and its scan hops at 8 ps in a pass
  of their own, and the slice's launch flops of scan hops between clock gates in RVT
  (DR-16); hold buffers 1,253 to 835 (slice) and 2,452 to 136 (top).
- The top's VSS drop under 2% (1.72%) with SLVT BUFx4f clock pads, and the lane outputs'
  share within 391 ps (388.7 ps) with SLVT BUFx4f port buffers.
- The review rows DR-13 to DR-17 with their runs (doc/design_review.rst), the budget
  table's 1.1 figures (doc/budgets.rst), and the integration notes, clock table and
  command link from the build of release 1.1 (doc/integration.rst).
- The mission risks on the build of release 1.1 (runs/mission_risks.rst).
- Release 1.1, with `signoff run --release` passing at both levels.

Open:

- The slice's lane-input hold cells were not reduced: the build of release 1.1 carries
  191 (19.49 um2) against release 1.0's 131 (13.37 um2). Its lane registers clock
  33.8 ps after the slice's mean at FF (22 to 23 ps in the earlier machine's builds),
  and the route stage's repair stacks three cells on each input; the attempts on the
  lane registers' late clock are recorded (runs/release_1_1.rst, DR-15).
- The flow does not repeat from one machine to the next: 6b0a175 gave a different
  slice on the replacement machine (hold at FF 3.0 ps inside the slice against 4.1 ps,
  flat hold -7.4 ps against +0.3 ps). On one machine it repeats byte for byte
  (runs/release_1_1.rst). The first differing stage is the slice's placement, at its
  mirroring step, with no setting that fixes it (runs/release_1_2.rst).
- The top's flow does not hold the slice's output budgets. The count is settled (doc/budgets.rst,
  Counting an output's share: from the worst path through each leaf driver, in both
  tables), and so counted, release 1.1 as built on AMD EPYC with AVX2 has
  `spine_preq_*` at 271.3 of 265 ps (over) and `spine_srd_*` at 300.0 of 305 ps
  (runs/release_1_2.rst). The ECO's budget step swaps the station cells on such paths
  to SLVT; the ECO top was not routed, so it is not measured.
- Release 1.2 (above): no routed ECO top, hence no ECO sign-off, flat timing, gatesim
  or views of it; the eight-port wait bound 7 is derived and reached, not proved; the
  settled count makes flat timing's func session at SS take 46 minutes.
- The swap stages' own sessions lose the parasitics of swapped cells' nets, so their
  timing after the general swaps is read from the final stage's extraction instead (the
  slice's lane-input rounds read the extraction again after each round).
- Four mutants survive in both draws, each argued unobservable at the ports
  (runs/mutants.rst). The ECO draw's fifth, in the new arbiter (`vlsu_arbiter.sv:47`),
  is proved equivalent by an induction whose step `make arbiter-mutant-proof` runs and
  whose base is argued; `signoff run` still counts it as a survivor.
- The spine is 60 um, not the plan's 40 um, because the crossbar's wires overflowed 40 um
  (runs/top_place.rst).

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform,
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), Python 3 with NumPy, and rumur (Debian package `rumur`).

## Commands

The test command, which CI runs:

    make ci

It runs, side by side, the model's sample, the slice's flow through placement with its
checks and their damage cases, and these checks on three configurations:

| check | `signoff/vlsu.toml` (release 1.1's RTL) | `signoff/vlsu_eco.toml` (the ECO's patched copy, release 1.2's arbiter) | `signoff/vlsu_slice.toml` |
|---|---|---|---|
| lock, design, bench | yes | yes | yes |
| mutants | yes | yes, and the proof of its arbiter survivor with its failing case | drawn in the top's runs, which hold the slice |
| coverage | yes | yes | yes |
| `signoff run --early` | on the synthesized top | on the synthesized patched top | on the placed slice |

The whole sign-off from the committed files:

    make signoff

It builds the slice to its GDS and views (`make slice-final`), runs the slice's sign-off
beside the top's build (`make top-gds`), checks the top's feed points against its
floorplan (`make top-power-check`), applies release 1.2's ECO to the routed top (`make
eco`) and runs the ECO top's sign-off (`signoff/vlsu_eco.toml`), then the project's own
checks (`make own-checks`: flat timing of both levels with the mission risks, and the
targets), the netlist simulations (`make gatesim`) and the hand-off views (`make
views`). Both sign-off runs write runs/signoff.csv; `make release-check` then applies
the release bars at both levels.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` (`bench-` and `coverage-` with `top`, `slice` or `eco`, and `mutants-top` or `mutants-eco`, for one configuration) |
| `make arbiter-mutant-proof`, `make arbiter-mutant-proof-fails` | the ECO arbiter's surviving mutant proved equivalent, and the proof failing on a mutant that changes the arbiter |
| `make model` | the exhaustive access-order check and the Murphi models (`make model-priority`: release 1.2's rule) |
| `make bench-eco`, `make bench-eco-fails` | the patched copy's lock, design and bench; the patched bench failing release 1.1's arbiter |
| `make eco` | release 1.2's ECO on the routed release 1.1 top (stages `eco-source` to `eco-gds`) |
| `make slice-place`, `make top-place` | the flows through placement |
| `make slice-swap`, `make top-swap` | threshold voltage swaps on the routed level |
| `make flat-budgets` | the budget table's figures and the generated per-port table |
| `make hold-trace`, `make lane-inputs` | every hold buffer traced to what it serves, and the slice's lane-input registers and hold cells, from a build's sign-off data |
| `make slice-route-picture` | runs/slice_route.png from the routed slice |
| `make top-keys-check` | a changed slice view must run the top again from the stage that reads it |
| `make top-power-sources` | rewrites the top's sign-off feed points from its power grid |
| `make top-correlate-rc` | fits the global route's layer RC to a routed top |
| `make views`, `make views-fails` | the hand-off views and their read-back checks |
| `make own-checks-fails`, `make gatesim-fails`, `make slice-check-fails`, `make slice-guides-fails`, `make slice-swap-fails`, `make top-check-fails`, `make top-swap-fails`, `make top-readers-fail`, `make hold-trace-fails`, `make lane-inputs-fails` | each own check failing on a damaged input |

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
