import json
import sys

target = float(sys.argv[1])
directory = sys.argv[2]
seeds = sys.argv[3:]
missed = 0

# TIMING PER SEED
# Every seed must meet the target, and a seed whose nextpnr failed or left no report counts as missed.
for seed in seeds:
    try:
        report = json.load(open(f"{directory}/seed-{seed}.json"))
        status = int(open(f"{directory}/seed-{seed}.status").read())
        clocks = report["fmax"]
        if not clocks:
            raise ValueError("no clock in the report")
        achieved = min(float(clock["achieved"]) for clock in clocks.values())
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"seed {seed}: no usable report ({error})")
        missed += 1
        continue
    verdict = "met" if achieved >= target and status == 0 else "missed"
    missed += verdict == "missed"
    print(f"seed {seed}: {achieved:.2f} MHz, nextpnr status {status}, {verdict}")

print(f"{len(seeds) - missed} of {len(seeds)} seeds met {target:.0f} MHz")
sys.exit(1 if missed or not seeds else 0)
