import argparse
import sys

import clock_plan

TAPS = 128


# SWEEP RULE
# Widest run of good taps, the first one on a tie, centred at its first tap plus half its length
# rounded down, as lane_receiver and sweep_tracker choose it.
def centre_tap(good):
    best_start = 0
    best_length = 0
    run = 0
    for tap, clean in enumerate(good):
        if clean:
            run += 1
            if run > best_length:
                best_length = run
                best_start = tap - run + 1
        else:
            run = 0
    if best_length == 0:
        return None
    return best_start + best_length // 2


# WORST CASE OVER THE EYE PHASE
# A sampling position x is clean when it lies within the clean window of its unit interval.
def worst_case(interval, window, step, resolution, drift):
    margin = None
    drifted = None
    largest_delay = 0.0
    drift_limit = None
    phases = int(interval / resolution)
    for index in range(phases):
        phase = index * resolution
        good = [(tap * step - phase) % interval < window for tap in range(TAPS)]
        centre = centre_tap(good)
        if centre is None:
            return None
        position = (centre * step - phase) % interval
        side = min(position, window - position)
        delay = centre * step
        margin = side if margin is None else min(margin, side)
        left = side - drift * delay
        drifted = left if drifted is None else min(drifted, left)
        largest_delay = max(largest_delay, delay)
        if delay > 0:
            ratio = side / delay
            drift_limit = ratio if drift_limit is None else min(drift_limit, ratio)
    return margin, largest_delay, drift_limit, drifted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--window", type=float, default=777.0, help="clean sampling window in ps")
    parser.add_argument("--steps", default="17.5,25,32.5", help="tap steps in ps")
    parser.add_argument("--drift", type=float, default=0.05, help="drift of the set delay between sweeps")
    parser.add_argument("--resolution", type=float, default=0.5, help="eye phase step in ps")
    arguments = parser.parse_args()

    try:
        _, maximum = clock_plan.load(arguments.clocks)
        interval = clock_plan.period_ns(maximum, "link_clock") * 1000.0 / 2
        steps = [float(value) for value in arguments.steps.split(",")]
    except (OSError, ValueError, clock_plan.PlanError) as error:
        print(f"sweep_margin: {error}", file=sys.stderr)
        return 1

    print(f"unit interval {interval:.1f} ps, clean window {arguments.window:.0f} ps")
    failed = False
    for step in steps:
        span = (TAPS - 1) * step
        whole = "yes" if span >= interval + arguments.window else "no"
        result = worst_case(interval, arguments.window, step, arguments.resolution, arguments.drift)
        if result is None:
            print(f"step {step:5.1f} ps  span {span:6.0f} ps  no good tap at some eye phase")
            failed = True
            continue
        margin, largest_delay, drift_limit, drifted = result
        print(f"step {step:5.1f} ps  span {span:6.0f} ps ({span / interval:.2f} UI)  whole eye {whole:3}  "
              f"margin {margin:5.0f} ps  centre delay up to {largest_delay:5.0f} ps  "
              f"margin gone at {100 * drift_limit:4.1f} % drift  "
              f"{100 * arguments.drift:.0f} % drift leaves at least {drifted:5.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
