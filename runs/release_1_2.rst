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

We compared the stage databases of the second host's build of ccd5d8f with this host's
build of 10fc79d, byte for byte (runs/hosts/slice_stage_hashes.txt). Synthesis, the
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
effect would have shown on one host. We take it that the gain is computed in floating
point along a path that follows the host's instruction set, where a near tie falls
either way; the tool's lines show the outcome and not its arithmetic. The step
(``optimize_mirroring``) has no setting that fixes its arithmetic. Leaving it out, or
any other change to the slice's flow, would change the released slice, which is closed
for release 1.2, so the difference stays. The README says so, and each release is held
to a clean ``make signoff`` on the host that runs it: the slice passes with both
outcomes, and the margins below are read on the slice that this host builds.
