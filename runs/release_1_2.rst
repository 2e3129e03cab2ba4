Release 1.2: bounded wait in the section arbiters, as an ECO
=============================================================

Release 1.2 changes one function after release 1.1. Each section arbiter grants the
oldest refused header first and reserves its bank in the cycle before its reissue
(specification, Arbitrated requests), so that a request is refused at most seven times
in a row. The slices and the rest of the spine are closed, so the change is an ECO on
the routed top of release 1.1 as ``make`` rebuilds it. This record gives the rebuild of
release 1.1 on this host and why it differs from the record of release 1.1, the checks
of the rule, the ECO and its figures, and the build of the release.

Every run below ran on one host: AMD EPYC, 15 cores, extensions avx avx2 fma sse4_2 and
no AVX-512 (``scripts/host.sh``). The builds of release 1.1 recorded earlier (the
slice's eighth to tenth runs, top runs 20 to 22) did not name their hosts.

Two hosts, two slices
---------------------

Release 1.1's record (runs/signoff.csv, the slice's tenth run) came from the build of
ccd5d8f on the host that replaced the first one. On this host, the slice of 10fc79d
(ccd5d8f plus records; the slice's inputs are the same) signed off at setup +7.212 ps
at SS, hold +4.081 ps at FF, 2,993.1 um2 and 32.899 mW, which are the eighth run's
figures from the first host, not the tenth run's (+6.4 / +4.6 ps, 2,989.0 um2). The
second host's build of ccd5d8f (release 1.1) and its build of 6b0a175 agree with each
other, and this host's agrees with the first host's eighth run, so each host repeats
itself and two hosts give two slices.

The stage databases of the second host's build of ccd5d8f and this host's build of
10fc79d were compared byte for byte (runs/hosts/slice_stage_hashes.txt). Synthesis, the
floorplan, the pins, the macros and the power grid are the same. The first database
that differs is the placement, 3_place.odb. Its log is the same line for line up to the
mirroring step at the end of detailed placement (runs/hosts/slice_place_log.diff):

.. code-block:: text

   second host: [INFO DPL-0020] Mirrored 6112 instances
                [INFO DPL-0022] HPWL after            94693.2 u
   this host:   [INFO DPL-0020] Mirrored 6113 instances
                [INFO DPL-0022] HPWL after            94692.5 u

The two placed databases differ in exactly one instance of 14,102: the store queue flop
``u_port.u_store_queue.g_entry[18].data_entry[19]`` stands at the same place on both,
in orientation R0 on the second host and MY on this one
(runs/hosts/slice_place_instances.diff). Global placement, timing repair and
legalization end alike on both hosts (the same HPWL before mirroring, 96,581.3 um), and
every later stage differs from that one flop on.

The cause is the mirroring step's choice for one flop whose wirelength gain is close
to zero. Both hosts run the same binaries on the same database, and each repeats its own
result byte for byte from run to run at the pinned thread count, so a thread-order
effect would have shown on one host. The likely cause is that the gain is computed in floating
point along a path that follows the host's instruction set, where a near tie falls
either way; the tool's lines show the outcome and not its arithmetic. The step
(``optimize_mirroring``) has no setting that fixes its arithmetic. Leaving it out, or
any other change to the slice's flow, would change the released slice, which is closed
for release 1.2, so the difference stays. The README says so, and each release is held
to a clean ``make signoff`` on the host that runs it: the slice passes with both
outcomes, and the margins below are read on the slice that this host builds.

The machine of this record replaced that host and is of the same kind (AMD EPYC, 15 cores,
avx avx2 fma sse4_2, no AVX-512). Its build of the slice from an empty ``build/`` gave
the same databases as the host before it, byte for byte, from the placement on
(3_place.odb a417432740044886, 4_1_tree.odb 6b65e7c3d16b797c, 4_cts.odb
b5a3c00772c64cde; the first 16 hex digits of SHA-256).

The rule and its checks
-----------------------

``make model-priority`` (model/arbitration_priority.m, rumur, four threads) took 46 s on
this machine:

.. code-block:: text

   PASS arbitration_priority_PORTS2: pass, 178 states, 0 s
   PASS arbitration_priority_PORTS3: pass, 5349 states, 0 s
   PASS arbitration_priority_PORTS4: pass, 230788 states, 4 s
   PASS arbitration_priority_PORTS4_FAULT1: fail, 143494 states, 3 s, a header refused more than PORTS - 1 times
   PASS arbitration_priority_PORTS2_FAULT2: fail, 146 states, 0 s, a header refused more than PORTS - 1 times
   PASS arbitration_priority_PORTS2_FAULT3: fail, 149 states, 0 s, a header refused more than PORTS - 1 times
   PASS arbitration_priority_PORTS3_FAULT4: fail, 1811 states, 0 s, a bank granted in two consecutive cycles
   PASS arbitration_priority_PORTS2_FAULT5: fail, 78 states, 0 s, more than one grant in a cycle
   PASS arbitration_priority_PORTS2_FAULT6: fail, 69 states, 0 s, a waiting header not present exactly when its due is 0

The rule holds each header to P - 1 refusals at two, three and four ports, with the
reissue timing of the RTL (a refused header returns six cycles later). FAULT 1 is the
round-robin tie-break among headers first refused in one cycle (DR-18): it fails at four
ports. FAULT 2 (round robin alone, release 1.1), FAULT 3 (priority without the
reservation), FAULT 4 (the priority header granted on the bank granted the cycle
before), FAULT 5 (a second grant beside the priority one) and FAULT 6 (a header due one
cycle early) each fail.

The eight-port bound is not checked exhaustively. The specification (Wait bound)
derives at most 8 refusals at eight ports and P - 1 up to five; the bench and the
arbiter's assertion hold every run to 7. A bounded model check of the arbiter's RTL with
the assertion (SymbiYosys, at most 7 refusals) found no failure through step 47, and
covered a header refused 7 times at step 38; its k-induction and PDR proofs did not
finish in their time, so the eight-port bound is not settled by a proof. A copy of the
arbiter with its order broken failed that harness at step 44, so the harness can fail.
These formal runs used a scratch harness that is not committed, and are not repeated by
``make``.

The bench and the mutants on the patched copy, on this machine: ``make bench-eco``
passed lock (2), design (14) and bench (15 items) in 75 s with
``bench_max_refusals=7``, ``bench_stream_cycles=64`` and ``bench_load_latency=9``;
``make bench-eco-fails`` saw the patched bench fail release 1.1's arbiter on its own
measure ("an arbitrated request was refused 18 times in a row, the bound is 7",
``FIGURE max_refusals 18``). ``signoff run signoff/vlsu_eco.toml --only mutants -j 4``
passed in 853 s: 27 of 30 mutants caught (90%, at least 85) and 18 of 20 in control
logic (90%, at least 70). Its survivors are those of release 1.1 in the slice
(``vlsu_cmd_queue.sv:192``, ``vlsu_store_queue.sv:157``, ``vlsu_port_issue.sv:111``,
``vlsu_addr_buffer.sv:111``) and one in the new arbiter: ``vlsu_arbiter.sv:47``, bit 0
of ``due[p]`` stuck at 1 in ``waiting``. It was taken as equivalent from a reading of
the RTL before this record, and a formal run of it did not finish. It is now proved
equivalent by ``make arbiter-mutant-proof``, an induction over the arbiter and its
mutated copy whose step Yosys proves and whose base is argued (runs/mutants.rst, The
ECO configuration); CI runs the proof, its failing case and ``make mutants-eco``. Copies of the arbiter without the priority and without the
reservation, built without assertions, gave 16 and 11 refusals in scratch runs of the
patched bench before this record; those runs are not repeated by ``make``.

Release 1.1 on this machine
---------------------------

This machine's build of release 1.1 (the working tree of this record, whose slice and
top inputs are those of ccd5d8f) gave the same sign-off figures as the host before it:

- slice: SIGNOFF PASS (29 checks), setup +7.212 ps at SS, hold +4.081 ps at FF, cell
  area 2,993.1 um2, power 32.899 mW;
- top: SIGNOFF PASS (30 checks), setup +5.9 ps, hold +6.888 ps, cell area 4,280 um2,
  power 285.65 mW; the flow's final report read setup +5.9 ps at SS and +200.4 ps at
  FF, hold +17.2 ps at SS and +6.9 ps at FF.

The slice took 51 minutes to its views and the top 55 minutes to its GDS, of which its
detailed route took about 70 minutes of the machine beside the slice's sign-off run.
These runs were made without ``--record``: runs/signoff.csv keeps the record of release
1.1.

The ECO stage, first runs
-------------------------

``make eco-place`` ran the ECO's stages on that build: the patched copy (``make
eco-source``), its synthesis (``make eco-synth``, 2 min 32 s), the cones
(``flow/eco/cones.tcl``: 624 arbiter registers, 4,387 cone cells, 5,083 nets; each
arbiter's cone ends at its station's ``header_request``, ``header_bank`` and ``rst``
registers and its own) and the edit, placement, scan, clock and repair stage
(``flow/eco/place.tcl``). Its own lines, from the third run:

.. code-block:: text

   [INFO FLW-1219] ECO: 4867 cells added, 480 of them flops, 1104 cells removed.
   [INFO FLW-1223] Chain 48: 990 flops
   [INFO FLW-1223] Chain 49: 990 flops
   [INFO FLW-1223] Chain 50: 991 flops
   [INFO FLW-1223] Chain 51: 990 flops
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO FLW-1226] Repair: 24 cells added.
   [INFO FLW-1231] Budget round 0: 5 outputs within 8.0 ps of their budgets, 10 cells to SLVT.
   [INFO FLW-1228] Wires cleared on 327 of 5698 changed nets.

- Edit: each station's 60 new flops (``due``, ``older``, ``wait_bank``) come in as
  SDFHx1 scan flops, the 18 flops that release 1.1 has (``grant``, ``grant_bank``,
  ``grant_valid``, ``after_last``) keep their names and places, and the cone cells are
  copied under ``u_station<N>/eco_``. The 1,104 removed cells are all synthesis gates of
  the stations (``u_station<N>/_<n>_``), the old cones that nothing else reads; no
  repair buffer of release 1.1 was removed. They and the 480 new flops are the
  ``[frozen]`` exceptions, in signoff/vlsu_eco.frozen.toml, written from this run's
  lists by flow/eco/frozen_list.py.
- Scan: the four strip chains hold 990, 990, 991 and 990 flops (release 1.1: 867 or
  868), each at most 1,000 as the stage checks (DR-22).
- Timing of the edited top on release 1.1's extraction and placement estimates for the
  new nets: setup +5.9 ps at SS (the path of release 1.1, into
  ``u_station4/spine_sreq_data[45]``, which the ECO holds), hold -4.8 ps at FF before
  repair on 30 endpoints; the repair of the changed nets added 24 hold buffers and left
  +2.1 ps at FF on ``u_station0/spine_prd_tag[0]/SI``, a scan hop under its 8 ps margin.
- Budgets: counted at the top from the slice's view, ``spine_preq_*`` read 267.1 ps
  against 265 (``u_slice5/spine_preq_arb``) before the budget step and 255.7 ps after it
  swapped 10 station cells to SLVT (flow's log ``budgets_eco_*.rpt``);
  ``spine_srd_*`` read 265.4 and ``spine_sts_*`` 118.0 ps. Flat timing of the ECO top,
  which is the count of the budgets, was not reached.

The incremental global route that closes the stage (``global_route
-end_incremental``) did not end: it ran for over 75 minutes on one thread and was
stopped, so this record has no routed ECO top, no ECO sign-off, no own checks, netlist
runs or views on it, and no build of release 1.2. A stack trace of the running tool,
taken once after 65 minutes, stood in FastRoute's maze routing (``mazeRouteMSMD`` under
``GlobalRouter::endIncremental``), the step that reroutes nets while overflow remains;
the run printed nothing after the stage's own last line, so its overflow was not read.
Its cause is not settled. The next run saves the edited database before the route,
routes it with ``-verbose`` and a congestion report, and reads where the overflow lies
(for example whether the new cells' nets cross the crossbar's buses in the spine, whose
tracks release 1.1 already uses) before any change is made.

The settled count of an output's share
--------------------------------------

``scripts/flat_timing.tcl`` now counts an output's share from the worst path through
each leaf driver, in both its group line and its per-port table (doc/budgets.rst,
Counting an output's share). ``make flat-timing`` on this machine's build of release
1.1 (``build/own/flat_release_1_1``) passed in all four sessions and gave, at SS:
``spine_preq_*`` 271.3 of 265 ps (``u_slice5``, over), ``spine_srd_*`` 300.0 of 305,
``spine_sts_*`` 120.3 of 244, lane outputs 390.3 of 391, lane inputs 398.9 of 470. The
func session at SS took 2,760 s, the shift sessions 214 and 220 s; the func session at
FF had not finished when it was stopped with the other runs (no result).

Open
----

- No routed ECO top: the ECO's incremental global route did not end (above). So the
  ECO top's sign-off, its ``[frozen]`` figures, timing and power after the ECO, flat
  timing of the ECO top with the budgets, gatesim through the new flops and the views
  from the ECO top are not measured, and release 1.2 is not built or released.
- ``spine_preq_*`` is 6.3 ps over its budget on release 1.1 as built here, under the
  settled count; the ECO's budget step is meant to bring it inside and is not yet
  measured by flat timing.
- The eight-port wait bound 7 is derived as at most 8 and reached as 7, and not proved.
- The arbiter's surviving mutant is proved equivalent by an induction whose step is
  run and whose base is argued (runs/mutants.rst); ``signoff run`` still counts it as a
  survivor.
- DR-18's starvation case cannot be driven from the block's ports (two ports on one
  bank in one cycle need the same element index), so the bench does not reproduce it;
  the Murphi model does.
- The settled count makes the func session at SS take 46 minutes.
