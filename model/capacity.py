#!/usr/bin/env python3
# =============================================================================
# capacity.py : full-load ring lag and interchange throughput
# =============================================================================

import argparse
import random
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import tse_model as model

OFFERED_LIMIT = 6540
LAG_LIMIT = 8
BURST_BOUND = 16


# -----------------------------------------------------------------------------
# Slot assignments of all 160 slots, 20 to a lane
# -----------------------------------------------------------------------------
def all_pairs():
    return [(slot, instance) for slot in range(model.SLOTS) for instance in range(model.INSTANCES)]


def deal(pairs):
    lanes = [[] for _ in range(model.LANES)]
    for index, pair in enumerate(pairs):
        lanes[index % model.LANES].append(pair)
    return lanes


def round_robin():
    """Each instance's slots in turn, dealt to the lanes one by one."""
    pairs = [(slot, instance) for instance in range(model.INSTANCES) for slot in range(model.SLOTS)]
    return deal(pairs)


def instance_per_lane():
    return [[(slot, lane) for slot in range(model.SLOTS)] for lane in range(model.LANES)]


def striped():
    """Every lane takes each slot number once, from a different instance."""
    lanes = [[] for _ in range(model.LANES)]
    for slot in range(model.SLOTS):
        for instance in range(model.INSTANCES):
            lanes[(slot + instance) % model.LANES].append((slot, instance))
    return lanes


def client_blocks():
    """Twenty consecutive words of the round to a lane."""
    pairs = all_pairs()
    return [pairs[lane * model.SLOTS:(lane + 1) * model.SLOTS] for lane in range(model.LANES)]


def shuffled(seed):
    pairs = all_pairs()
    random.Random(seed).shuffle(pairs)
    return [pairs[lane * model.SLOTS:(lane + 1) * model.SLOTS] for lane in range(model.LANES)]


def assignments(seeds):
    cases = [("round-robin", round_robin()),
             ("instance per lane", instance_per_lane()),
             ("striped", striped()),
             ("client blocks", client_blocks())]
    cases += [(f"random seed {seed}", shuffled(seed)) for seed in seeds]
    for name, lanes in cases:
        assert sorted(pair for lane in lanes for pair in lane) == sorted(all_pairs()), name
        assert all(len(lane) == model.SLOTS for lane in lanes), name
    return cases


# -----------------------------------------------------------------------------
# Input patterns
# -----------------------------------------------------------------------------
def patterns(cycles):
    return [("smooth", model.smooth_arrivals(cycles)),
            ("burst bound 16", model.bounded_arrivals(cycles, bound=BURST_BOUND)),
            ("500-cycle bursts", model.long_burst_arrivals(cycles, burst_cycles=500))]


def offered(reads, start):
    """Payload words per 1,000 cycles that the eight instances offer."""
    total = sum(reads[:start])
    taken = sum(reads[start:])
    payload = 0
    for position in range(total, total + taken):
        if position % model.ROW_WORDS != 0:
            payload += 1
    return 1000.0 * payload * model.INSTANCES / (len(reads) - start)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_case(job):
    window, latency, assignment_name, lanes, pattern_name, arrivals, warmup = job
    reads = model.deskew_reads(arrivals)
    lock = reads.index(1)
    scheduler = model.ReadScheduler(lanes, window=window, latency=latency)
    result = scheduler.run(reads, warmup=lock + warmup)
    result.update(window=window, assignment=assignment_name, pattern=pattern_name,
                  offered=offered(reads, lock + warmup))
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Barreleye-TSE capacity analysis")
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 11)))
    parser.add_argument("--windows", type=int, nargs="+", default=[4, 5, 6, 7, 8])
    parser.add_argument("--latency", type=int, default=model.READ_LATENCY)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    if model.WINDOW not in args.windows:
        parser.error(f"--windows must include the specified window of {model.WINDOW}")

    started = time.time()
    input_patterns = patterns(args.cycles)
    for name, arrivals in input_patterns:
        print(f"input {name}: mean {sum(arrivals) / len(arrivals):.4f} words a cycle, "
              f"largest window excess {model.window_excess(arrivals):.1f} words")
    bounded = dict(input_patterns)["burst bound 16"]
    if model.window_excess(bounded) > BURST_BOUND:
        raise SystemExit("bounded input pattern breaks the burst bound")

    jobs = [(window, args.latency, assignment_name, lanes, pattern_name, arrivals, args.warmup)
            for window in args.windows
            for assignment_name, lanes in assignments(args.seeds)
            for pattern_name, arrivals in input_patterns]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_case, jobs))

    # every case
    print()
    print(f"{'window':>6}  {'assignment':<18} {'input':<17} {'offered':>8} {'words/kc':>9} "
          f"{'peak lag':>8} {'overruns':>9} {'first':>7}")
    for result in results:
        first = "-" if result["first_overrun"] is None else str(result["first_overrun"])
        print(f"{result['window']:>6}  {result['assignment']:<18} {result['pattern']:<17} "
              f"{result['offered']:8.1f} {result['words_per_kcycle']:9.1f} "
              f"{result['peak_lag_rounds']:8d} {result['overruns']:9d} {first:>7}")

    # worst case of each window and input
    print()
    print(f"{'window':>6}  {'input':<17} {'min words/kc':>12} {'max peak lag':>12} {'cases over':>10}")
    failed = False
    for window in args.windows:
        for pattern_name, _ in input_patterns:
            group = [r for r in results if r["window"] == window and r["pattern"] == pattern_name]
            low = min(r["words_per_kcycle"] for r in group)
            lag = max(r["peak_lag_rounds"] for r in group)
            over = sum(1 for r in group if r["overruns"] or r["peak_lag_rounds"] > LAG_LIMIT
                       or r["words_per_kcycle"] < OFFERED_LIMIT)
            print(f"{window:>6}  {pattern_name:<17} {low:12.1f} {lag:12d} {over:10d}")
            if window == model.WINDOW and pattern_name != "500-cycle bursts" and over:
                failed = True

    print()
    print(f"{len(results)} runs of {args.cycles} cycles, read latency {args.latency}, "
          f"in {time.time() - started:.0f} s")
    if failed:
        print(f"FAIL: the specified window of {model.WINDOW} misses the throughput or lag goal")
        return 1
    print(f"PASS: the specified window of {model.WINDOW} meets the throughput and lag goals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
