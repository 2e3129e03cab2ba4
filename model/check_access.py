import argparse
import sys
import time

import numpy as np

import vlsu_model as vm

FULL_MASK = np.uint64((1 << 64) - 1)
STEP_PARITY = np.arange(vm.STEPS) & 1

# Pipeline edges
REQUEST_TO_ACCESS = 4
HEADER_TO_GRANT = 3
GRANT_TO_ACCESS = 3
HEADER_TO_SLICE_GRANT = 5
STATUS_TO_REQUEST = 6
STATUS_TO_HEADER = 6


# ORDER CONSTRUCTION

def odd_residues(x):
    return np.arange(1, 1 << (9 - x), 2, dtype=np.int64)


def contiguous_lanes():
    return vm.PER_PORT * np.arange(vm.PORTS)[:, None] + np.arange(vm.PER_PORT)[None, :]


def interleaved_lanes():
    return np.arange(vm.PORTS)[:, None] + vm.PORTS * np.arange(vm.PER_PORT)[None, :]


def no_rotation_at_3(port, x):
    return 0 if x == 3 else vm.rotation(port, x)


def start_table(x, rotate=vm.rotation):
    return np.array([[(vm.insert0(j, 5 - x) + rotate(p, x)) % vm.PER_PORT
                      for j in range(vm.SEQUENCES)] for p in range(vm.PORTS)], dtype=np.int64)


def stream_addresses(bases, strides, lanes):
    return (bases[:, None, None] + lanes[None] * strides[:, None, None]) & vm.ADDRESS_MASK


def build_order(addresses, x, starts, lead_bank=0):
    n = addresses.shape[0]
    first = np.broadcast_to(starts, (n, vm.PORTS, vm.SEQUENCES))
    second = (first + vm.sequence_span(x)) % vm.PER_PORT
    first_bank = (np.take_along_axis(addresses, first, axis=2) >> 5) & 1
    leads = first_bank == lead_bank
    order = np.empty((n, vm.PORTS, vm.STEPS), dtype=np.int64)
    order[..., 0::2] = np.where(leads, first, second)
    order[..., 1::2] = np.where(leads, second, first)
    return order


# PROPERTIES OF ONE ORDER

def check_order(addresses, order):
    """Per case, whether each property of a conflict-free order holds."""
    issued = np.take_along_axis(addresses, order, axis=2)
    sections = (issued >> 6) & 7
    parities = (issued >> 5) & 1

    element_bits = np.left_shift(np.uint64(1), order.astype(np.uint64))
    complete = np.bitwise_or.reduce(element_bits, axis=2) == FULL_MASK
    complete = complete.all(axis=1) & (order.shape[2] == vm.PER_PORT)

    section_mask = np.bitwise_or.reduce(np.left_shift(1, sections), axis=1)
    distinct = (section_mask == 0xFF).all(axis=1)

    parity = (parities == STEP_PARITY).all(axis=(1, 2))

    bank_mask = np.bitwise_or.reduce(np.left_shift(1, 2 * sections + parities), axis=1)
    banks = ((bank_mask[:, 1:] & bank_mask[:, :-1]) == 0).all(axis=1)

    return {"complete": complete, "sections": distinct, "parity": parity, "banks": banks}, bank_mask


def balanced(addresses):
    zeros = (((addresses >> 5) & 1) == 0).sum(axis=2)
    return (zeros == vm.PER_PORT // 2).all(axis=1)


def x5_winner_mismatches(addresses, order):
    step_of = np.argsort(order, axis=2)
    mismatches = 0
    for p in range(vm.PORTS // 2):
        e = vm.PER_PORT * p + np.arange(vm.PER_PORT)
        expected = vm.x5_kept_upper(e)
        upper_later = step_of[:, p + 4, :] > step_of[:, p, :]
        same_word = addresses[:, p + 4, :] == addresses[:, p, :]
        mismatches += int(((upper_later != expected[None, :]) | ~same_word).sum())
    return mismatches


def increment_mismatches():
    """Sequence starts must advance by S, (h + 1) S, or either less 64 S at a wrap."""
    mismatches = 0
    for x in range(vm.FAMILIES):
        h = vm.sequence_span(x)
        for generator_offset in (0, h):
            starts = (start_table(x) + generator_offset) % vm.PER_PORT
            for p in range(vm.PORTS):
                for j in range(vm.SEQUENCES - 1):
                    step = h + 1 if (j + 1) % h == 0 else 1
                    unwrapped = starts[p, j] + step
                    expected = unwrapped - vm.PER_PORT if unwrapped >= vm.PER_PORT else unwrapped
                    mismatches += int(starts[p, j + 1] != expected)
    return mismatches


# EXHAUSTIVE SWEEP

class Tally:
    def __init__(self):
        self.cases = 0
        self.failures = {"complete": 0, "sections": 0, "parity": 0, "banks": 0}
        self.failing_cases = 0
        self.example = None

    def add(self, results, bases, strides):
        self.cases += len(bases)
        bad = np.zeros(len(bases), dtype=bool)
        for name, ok in results.items():
            self.failures[name] += int((~ok).sum())
            bad |= ~ok
        self.failing_cases += int(bad.sum())
        if self.example is None and bad.any():
            i = int(np.flatnonzero(bad)[0])
            self.example = (int(bases[i]), int(strides[i]))


def sweep(x, lanes=None, rotate=vm.rotation, lead_bank=0, sigmas=None, bases=None, chunk=8):
    lanes = contiguous_lanes() if lanes is None else lanes
    sigmas = odd_residues(x) if sigmas is None else sigmas
    bases = np.arange(512, dtype=np.int64) if bases is None else bases
    starts = start_table(x, rotate)
    tally = Tally()
    x5_mismatches = 0
    unbalanced = 0
    for i in range(0, len(sigmas), chunk):
        strides = (sigmas[i:i + chunk] << x) & vm.ADDRESS_MASK
        case_bases = np.tile(bases, len(strides))
        case_strides = np.repeat(strides, len(bases))
        addresses = stream_addresses(case_bases, case_strides, lanes)
        order = build_order(addresses, x, starts, lead_bank)
        results, _ = check_order(addresses, order)
        tally.add(results, case_bases, case_strides)
        unbalanced += int((~balanced(addresses)).sum())
        if x == 5:
            x5_mismatches += x5_winner_mismatches(addresses, order)
    return tally, x5_mismatches, unbalanced


def sample_sigmas(rng, x, count):
    pool = odd_residues(x)
    return np.sort(rng.choice(pool, size=min(count, len(pool)), replace=False))


def sample_bases(rng, count):
    return np.sort(rng.choice(512, size=count, replace=False)).astype(np.int64)


# JUNCTIONS OF CONFLICT-FREE STREAMS

def random_conflict_free(rng, count):
    x = rng.integers(0, vm.FAMILIES, count)
    sigma = 2 * rng.integers(0, 1 << 12, count) + 1
    strides = (sigma << x) & vm.ADDRESS_MASK
    bases = rng.integers(0, vm.WORDS, count)
    return bases.astype(np.int64), strides.astype(np.int64), x


def step_bank_masks(bases, strides, families):
    masks = np.zeros((len(bases), vm.STEPS), dtype=np.int64)
    ok = np.ones(len(bases), dtype=bool)
    for x in range(vm.FAMILIES):
        pick = families == x
        if not pick.any():
            continue
        addresses = stream_addresses(bases[pick], strides[pick], contiguous_lanes())
        order = build_order(addresses, x, start_table(x))
        results, bank_mask = check_order(addresses, order)
        masks[pick] = bank_mask
        ok[pick] = np.logical_and.reduce(list(results.values()))
    return masks, ok


def stall_gaps(rng, shape):
    rates = rng.choice([0.0, 0.05, 0.3], size=shape[0])[:, None]
    stalled = rng.random(shape) < rates
    return np.where(stalled, rng.integers(1, 4, shape), 0)


def check_back_to_back(rng, pairs):
    bases, strides, families = random_conflict_free(rng, 2 * pairs)
    masks, ok = step_bank_masks(bases, strides, families)
    sequence = np.concatenate([masks[:pairs], masks[pairs:]], axis=1)
    gaps = stall_gaps(rng, sequence.shape)
    gaps[: pairs // 3] = 0
    times = np.cumsum(1 + gaps, axis=1)
    adjacent = (times[:, 1:] - times[:, :-1]) == 1
    clash = adjacent & ((sequence[:, 1:] & sequence[:, :-1]) != 0)
    failing = clash.any(axis=1) | ~ok[:pairs] | ~ok[pairs:]
    junction_adjacent = int(adjacent[:, vm.STEPS - 1].sum())
    return int(failing.sum()), junction_adjacent


# ARBITRATED STREAMS, CYCLE BY CYCLE

def conflict_free_accesses(base, stride, first_request, rng, stall):
    table = vm.step_table(base, stride)
    accesses = []
    edge = first_request
    for t in range(vm.STEPS):
        if rng.random() < stall:
            edge += int(rng.integers(1, 4))
        for p in range(vm.PORTS):
            address = vm.element_address(base, stride, p, int(table[t, p]))
            accesses.append((edge + REQUEST_TO_ACCESS, vm.section(address), vm.bank(address), p))
        edge += 1
    return accesses, edge - 1


def arbitrated_accesses(base, stride, first_header, rng, stall, limit=20000, exclusion=True,
                        rule="round_robin"):
    """Headers, grants with bank exclusion, exact reissue. None on starvation.

    rule "round_robin" is release 1.1's arbiter; "oldest_first" is release 1.2's, in
    which the oldest refused header of a section has priority at its reissue and its
    bank is reserved in the cycle before.
    """
    next_k = [0] * vm.PORTS
    header_edge = [first_header] * vm.PORTS
    done_status = [None] * vm.PORTS
    last_port = [vm.PORTS - 1] * vm.PORTS
    last_grant = {}
    waiting = [{} for _ in range(vm.PORTS)]   # per section: port -> (first refusal, port), bank
    in_arbitration = {}
    accesses = []
    granted_order = [[] for _ in range(vm.PORTS)]
    refusals = [0] * vm.PORTS
    most_refusals = 0
    last_request = first_header
    edge = first_header
    while any(d is None for d in done_status):
        if edge > first_header + limit:
            return None
        for p in range(vm.PORTS):
            if done_status[p] is None and header_edge[p] == edge:
                address = vm.element_address(base, stride, p, next_k[p])
                entry = (p, next_k[p], vm.section(address), vm.bank(address))
                in_arbitration.setdefault(edge + HEADER_TO_GRANT, []).append(entry)
                last_request = max(last_request, edge + 2)

        headers = in_arbitration.pop(edge, [])
        winners = set()
        for s in range(vm.PORTS):
            candidates = [c for c in headers if c[2] == s]
            priority = None
            reserved = None
            if rule == "oldest_first" and waiting[s]:
                oldest = min(waiting[s], key=lambda q: waiting[s][q][0])
                back = waiting[s][oldest][0][0] + 6 * refusals[oldest]
                if back == edge:
                    priority = oldest
                elif back == edge + 1:
                    reserved = waiting[s][oldest][1]
            if not candidates:
                continue
            candidates.sort(key=lambda c: (c[0] - last_port[s] - 1) % vm.PORTS)
            excluded = last_grant.get(s)
            eligible = [c for c in candidates
                        if not (exclusion and excluded == (edge - 1, c[3])) and c[3] != reserved]
            first = [c for c in eligible if c[0] == priority] or eligible[:1]
            for p, k, section, bank in first:
                winners.add(p)
                last_port[s] = p
                last_grant[s] = (edge, bank)
                accesses.append((edge + GRANT_TO_ACCESS, section, bank, p))
                granted_order[p].append(k)

        # A refused header goes out again exactly six edges after the first; a stalling
        # lane delays only its next element.
        for p, k, section, bank in headers:
            sent = edge - HEADER_TO_GRANT
            if p in winners:
                refusals[p] = 0
                waiting[section].pop(p, None)
                next_k[p] += 1
                if next_k[p] == vm.PER_PORT:
                    done_status[p] = sent + HEADER_TO_SLICE_GRANT + 1
                    continue
                delay = int(rng.integers(1, 6)) if rng.random() < stall else 0
            else:
                if p not in waiting[section]:
                    waiting[section][p] = ((edge, p), bank)
                refusals[p] += 1
                most_refusals = max(most_refusals, refusals[p])
                delay = 0
            header_edge[p] = sent + HEADER_TO_SLICE_GRANT + 1 + delay
        edge += 1

    in_order = all(g == list(range(vm.PER_PORT)) for g in granted_order)
    return accesses, max(done_status), last_request, in_order, most_refusals


def bank_rule_violations(accesses):
    by_bank = {}
    for edge, section, bank, _ in accesses:
        by_bank.setdefault((section, bank), []).append(edge)
    violations = 0
    for edges in by_bank.values():
        edges.sort()
        violations += sum(1 for a, b in zip(edges, edges[1:]) if b - a < 2)
    return violations


def random_arbitrated(rng):
    if rng.random() < 0.5:
        stride = int(rng.integers(0, 128)) * 64
    else:
        stride = int(rng.integers(0, vm.WORDS))
    return int(rng.integers(0, vm.WORDS)), stride


def check_mode_junctions(rng, samples):
    """Conflict-free then arbitrated, arbitrated then conflict-free, arbitrated twice."""
    failures = {"cf-arb": 0, "arb-cf": 0, "arb-arb": 0, "starved": 0, "order": 0}
    gaps = {"cf-arb": [], "arb-cf": [], "arb-arb": []}
    longest_wait = 0
    for _ in range(samples):
        stall = float(rng.choice([0.0, 0.1, 0.4]))
        cf_base, cf_stride, _ = (int(v[0]) for v in random_conflict_free(rng, 1))
        arb_base, arb_stride = random_arbitrated(rng)

        cf, last_cf_request = conflict_free_accesses(cf_base, cf_stride, 0, rng, stall)
        arb = arbitrated_accesses(arb_base, arb_stride, last_cf_request + 1, rng, stall)
        if arb is None:
            failures["starved"] += 1
            continue
        failures["order"] += int(not arb[3])
        failures["cf-arb"] += int(bank_rule_violations(cf + arb[0]) > 0)
        gaps["cf-arb"].append(min(a[0] for a in arb[0]) - max(a[0] for a in cf))

        arb, done, _, in_order, refused = arbitrated_accesses(arb_base, arb_stride, 0, rng, stall)
        failures["order"] += int(not in_order)
        longest_wait = max(longest_wait, refused)
        cf, _ = conflict_free_accesses(cf_base, cf_stride, done + STATUS_TO_REQUEST, rng, stall)
        failures["arb-cf"] += int(bank_rule_violations(arb + cf) > 0)
        gaps["arb-cf"].append(min(a[0] for a in cf) - max(a[0] for a in arb))

        next_base, next_stride = random_arbitrated(rng)
        second = arbitrated_accesses(next_base, next_stride, done + STATUS_TO_HEADER, rng, stall)
        if second is None:
            failures["starved"] += 1
            continue
        failures["arb-arb"] += int(bank_rule_violations(arb + second[0]) > 0)
        gaps["arb-arb"].append(min(a[0] for a in second[0]) - max(a[0] for a in arb))
    return failures, {k: (min(v) if v else None) for k, v in gaps.items()}, longest_wait


def check_arbiter_without_exclusion(rng, samples):
    """The bank rule check must catch an arbiter that forgets the previous grant."""
    caught = 0
    for _ in range(samples):
        base, stride = random_arbitrated(rng)
        accesses = arbitrated_accesses(base, stride, 0, rng, 0.4, exclusion=False)[0]
        caught += int(bank_rule_violations(accesses) > 0)
    return caught


# DRIVER

def run(args):
    if args.seed is None:
        args.seed = int(np.random.SeedSequence().entropy % (1 << 32))
    rng = np.random.default_rng(args.seed)
    lines = []
    failed = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    say(f"mode {'sample' if args.sample else 'exhaustive'}, seed {args.seed}")

    # Every base and sigma residue of each family
    say("family  cases   complete sections parity banks  failing  seconds")
    total_cases = 0
    x5_mismatches = 0
    for x in range(vm.FAMILIES):
        t0 = time.time()
        if args.sample:
            tally, mismatches, _ = sweep(x, sigmas=sample_sigmas(rng, x, 16), bases=sample_bases(rng, 128))
        else:
            tally, mismatches, _ = sweep(x)
        total_cases += tally.cases
        x5_mismatches += mismatches
        f = tally.failures
        say(f"x = {x}  {tally.cases:7d} {f['complete']:8d} {f['sections']:8d} {f['parity']:6d}"
            f" {f['banks']:5d} {tally.failing_cases:8d} {time.time() - t0:8.1f}")
        if tally.failing_cases:
            failed.append(f"access order fails at x = {x}, first at base {tally.example[0]}"
                          f" stride {tally.example[1]:#x}")
    expected_cases = 512 * 504
    say(f"cases checked {total_cases}" + ("" if args.sample else f" of {expected_cases}"))
    if not args.sample and total_cases != expected_cases:
        failed.append(f"exhaustive sweep covered {total_cases} cases, not {expected_cases}")

    say(f"x = 5 winner formula mismatches {x5_mismatches}")
    if x5_mismatches:
        failed.append("the x = 5 winner formula disagrees with the order")

    mismatches = increment_mismatches()
    say(f"address generator increment mismatches {mismatches}")
    if mismatches:
        failed.append("sequence starts do not follow the three increments")

    # Junctions
    pairs = 10000 if args.sample else 40000
    clashes, adjacent = check_back_to_back(rng, pairs)
    say(f"back-to-back conflict-free pairs {pairs}, failing {clashes},"
        f" junctions without a stall {adjacent}")
    if clashes:
        failed.append("a junction of two conflict-free streams uses a bank twice in a row")
    if adjacent == 0:
        failed.append("no sampled junction was back to back")

    samples = 60 if args.sample else 400
    junction_failures, gaps, longest_wait = check_mode_junctions(rng, samples)
    say(f"mode junction samples {samples}, failures {junction_failures},"
        f" smallest access gaps {gaps}")
    say(f"most refusals of one arbitrated request {longest_wait}")
    if any(junction_failures.values()):
        failed.append("a junction between modes breaks the bank rule or an arbitrated stream")
    if gaps["cf-arb"] is not None and gaps["cf-arb"] < 3:
        failed.append("an arbitrated access came less than three cycles after a conflict-free one")

    # Wait in the arbitrated mode, for both releases' arbiters. The streams come from a
    # seed of their own, so that the figures stay the same from run to run.
    streams = 40
    bound = vm.PORTS - 1
    for rule in ("round_robin", "oldest_first"):
        rng_wait = np.random.default_rng(1)
        in_phase = arbitrated_accesses(0, 0, 0, rng_wait, 0.0, rule=rule)
        stalled = [arbitrated_accesses(int(rng_wait.integers(0, vm.WORDS)), 0, 0, rng_wait, 0.02, rule=rule)
                   for _ in range(streams)]
        mixed = [arbitrated_accesses(*random_arbitrated(rng_wait), 0, rng_wait,
                                     float(rng_wait.choice([0.0, 0.1, 0.4])), rule=rule)
                 for _ in range(streams)]
        if in_phase is None or None in stalled or None in mixed:
            failed.append(f"an arbitrated stream starved with the {rule} arbiter")
            continue
        worst_stalled = max(run[4] for run in stalled)
        worst_mixed = max(run[4] for run in mixed)
        say(f"{rule}: stride 0 in phase {in_phase[1]} cycles, {in_phase[4]} refusals at most;"
            f" stride 0 with 2% stalls {worst_stalled} refusals at most in {streams} streams;"
            f" random strides {worst_mixed}")
        if rule == "oldest_first":
            if max(in_phase[4], worst_stalled, worst_mixed) > bound:
                failed.append(f"a request was refused more than {bound} times in a row")
            if in_phase[1] > 3072:
                failed.append("the stride-0 stream in phase took more than 3,072 cycles")
            if not (in_phase[3] and all(run[3] for run in stalled + mixed)):
                failed.append("an arbitrated stream's elements were granted out of order")
        elif worst_stalled <= bound:
            failed.append("the round-robin arbiter stayed within the bound: the measure cannot fail")

    # The checker must fail on these
    say("negative checks (each must fail)")
    bases = sample_bases(rng, 64) if args.sample else None
    for x in range(vm.FAMILIES):
        tally, _, unbalanced = sweep(x, lanes=interleaved_lanes(), bases=bases,
                                     sigmas=sample_sigmas(rng, x, 4) if args.sample else None)
        say(f"  interleaved lanes x = {x}: failing {tally.failing_cases} of {tally.cases},"
            f" unbalanced {unbalanced}")
        if tally.failing_cases == 0:
            failed.append(f"interleaved lanes pass at x = {x}")
    zero = np.zeros(1, dtype=np.int64)
    if balanced(stream_addresses(zero, zero + 8, interleaved_lanes()))[0]:
        failed.append("interleaved lanes are balanced at base 0 stride 8")

    tally, _, _ = sweep(3, rotate=no_rotation_at_3, bases=bases,
                        sigmas=sample_sigmas(rng, 3, 4) if args.sample else None)
    say(f"  no rotation at x = 3: failing {tally.failing_cases} of {tally.cases}")
    if tally.failing_cases == 0:
        failed.append("the checker passed an order without rotation at x = 3")

    tally, _, _ = sweep(0, lead_bank=1, bases=bases,
                        sigmas=sample_sigmas(rng, 0, 4) if args.sample else None)
    say(f"  bank 1 first at x = 0: failing {tally.failing_cases} of {tally.cases}")
    if tally.failing_cases == 0:
        failed.append("the checker passed an order that starts on bank 1")

    caught = check_arbiter_without_exclusion(rng, 20)
    say(f"  arbiter without bank exclusion: caught {caught} of 20")
    if caught == 0:
        failed.append("the bank rule check passed an arbiter without exclusion")

    say(f"elapsed {time.time() - started:.1f} s")
    for reason in failed:
        say(f"FAIL {reason}")
    say("RESULT " + ("FAIL" if failed else "PASS"))
    return lines, not failed


def main():
    parser = argparse.ArgumentParser(description="Check the access order of the vector memory.")
    parser.add_argument("--sample", action="store_true", help="short random sample")
    parser.add_argument("--seed", type=int, help="repeat an earlier run's samples")
    parser.add_argument("--summary", help="write the summary here")
    args = parser.parse_args()
    try:
        lines, passed = run(args)
    except Exception as error:
        print(f"RESULT FAIL: the check could not run: {error!r}", file=sys.stderr)
        raise SystemExit(2)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    raise SystemExit(0 if passed else 1)


if __name__ == "__main__":
    main()
