import json
import sys

top, target = sys.argv[1], float(sys.argv[2])
seeds = sys.argv[3:]
failures = 0
met = 0

# UTILIZATION
stat = open(f"{top}-stat.txt").read().split()
for cell in ("LUT4", "CCU2C", "TRELLIS_FF"):
    count = stat[stat.index(cell) - 1] if cell in stat else "0"
    print(f"{cell:12s} {count}")

# TIMING PER SEED
for seed in seeds:
    try:
        report = json.load(open(f"{top}-seed{seed}.json"))
        status = int(open(f"{top}-seed{seed}.status").read())
        achieved = min(clock["achieved"] for clock in report["fmax"].values())
        comb = report["utilization"]["TRELLIS_COMB"]["used"]
    except (OSError, ValueError, KeyError) as error:
        print(f"seed {seed}: no usable report ({error})")
        failures += 1
        continue
    verdict = "met" if achieved >= target and status == 0 else "missed"
    met += verdict == "met"
    print(f"seed {seed}: {achieved:.1f} MHz, {comb} TRELLIS_COMB, nextpnr status {status}, {verdict}")

print(f"{met} of {len(seeds)} seeds met {target:.0f} MHz")
sys.exit(1 if failures or met == 0 else 0)
