# Model efficiency with charge-dependent windows

Release 1.0 searches M1 and M2 in one window per seed that reaches 11 and 7 pads to both sides, because a muon at the window pT bends that far to one side or the other by its charge. A noise pad or another muon's hit nearer the projection takes the place of the muon's own hit even when it lies on the side that the muon's charge cannot reach. The release 1.0 tables give such a pair a word all the same (the station that bends more), which brought the efficiency to 0.856 and the candidates matching no muon up by 40 % against the first tables.

With CHARGE_WINDOWS set, each seed has one window per charge in M1 and M2, set 0 for negative muons below the projection and set 1 for positive ones above it. The note "Bit-exact model", section "Charge windows", derives them. At the 3 GeV window pT they run from -11 to +2 and from -2 to +11 pads in M1 (width 14) and from -7 to +2 and from -2 to +7 in M2 (width 10). Their span equals the release 1.0 window, so no pad is searched that was not searched before. A set makes a candidate only when both its M1 and its M2 hit lie within its reach, so an M1 hit on one side can no longer pair with an M2 hit on the other.

## Runs

We ran `l1mu_model efficiency --crossings 1000000 --seed 1`, built from commit e02917a, with release 1.0 tables and with `--charge-windows`, each at the default noise of 0.005 per pad per crossing and at `--occupancy 0`. The definitions are those of the run record "Model efficiency with one-station words". Each run takes about 6 s. The model sources are unchanged from e02917a to the commit of this record.

```
l1mu_model efficiency --crossings 1000000 --seed 1 --occupancy 0.005
crossings 1000000, muons in our quadrant 665960, candidates sent 435242, candidates matching no muon 4833 (0.004833 per crossing)
2-3          277176 0.4963 0.0009   0.489  2.306  0.255 0.1136 0.8999 |   92307 0.5057 0.0016  2.385  0.259 0.1120
3-4           97132 0.8363 0.0012   0.167  1.205  0.153 0.0641 0.9535 |   32502 0.8561 0.0019  1.170  0.153 0.0629
3-100        222231 0.8558 0.0007   0.142  0.969  0.171 0.0615 0.9631 |   74246 0.8710 0.0012  0.969  0.171 0.0615

l1mu_model efficiency --crossings 1000000 --seed 1 --occupancy 0.005 --charge-windows
crossings 1000000, muons in our quadrant 665960, candidates sent 431441, candidates matching no muon 4842 (0.004842 per crossing)
2-3          277176 0.4857 0.0009   0.495  2.330  0.243 0.1159 0.9076 |   92307 0.4920 0.0016  2.416  0.250 0.1140
3-4           97132 0.8393 0.0012   0.163  1.203  0.147 0.0650 0.9591 |   32502 0.8579 0.0019  1.168  0.147 0.0646
3-100        222231 0.8567 0.0007   0.140  0.968  0.169 0.0622 0.9670 |   74246 0.8712 0.0012  0.968  0.170 0.0624
```

The release 1.0 run repeats the 1,000,000-crossing figures of the earlier record exactly.

## Before and after

Figures are for 3 to 100 GeV at one muon per crossing, apart from the last two rows. Both tables see the same events, so their difference is known better than the error of each efficiency (0.0007 central, 0.0012 edge).

| Figure | Release 1.0, noise 0.005 | Charge windows, noise 0.005 | Release 1.0, no noise | Charge windows, no noise |
|---|---|---|---|---|
| Efficiency, central seeds | 0.8558 | 0.8567 | 0.8609 | 0.8629 |
| Efficiency, edge seeds | 0.8710 | 0.8712 | 0.8747 | 0.8759 |
| RMS of r, central | 0.969 | 0.968 | 0.844 | 0.843 |
| Core of r, central | 0.171 | 0.169 | 0.160 | 0.158 |
| Tail fraction, central | 0.0615 | 0.0622 | 0.0573 | 0.0578 |
| RMS, core and tail, edge | 0.969, 0.171, 0.0615 | 0.968, 0.170, 0.0624 | 0.846, 0.160, 0.0576 | 0.845, 0.159, 0.0582 |
| Charge right, central | 0.9631 | 0.9670 | 0.9690 | 0.9702 |
| Candidates sent | 435,242 | 431,441 | 421,338 | 421,498 |
| Candidates matching no muon, per crossing | 0.004833 | 0.004842 | 0 | 0 |
| Efficiency 2 to 3 GeV, central | 0.4963 | 0.4857 | 0.4682 | 0.4676 |
| Efficiency 3 to 4 GeV, central | 0.8363 | 0.8393 | 0.8403 | 0.8451 |

The change gains 0.0009 of efficiency at the default noise and 0.0020 without noise, and 0.4 points of right charge. It does not lower the candidates that match no muon, which stay about 40 % above the first tables (0.00348 per crossing).

## Cause

To tell the gain from the statistics we ran a one-off program, not committed, over the same 1,000,000 crossings with both tables and the library of e02917a. It counts the central 3 to 100 GeV muons that one table finds and the other does not.

| Noise | Found only with release 1.0 | Found only with charge windows | Net | Error of the net |
|---|---|---|---|---|
| 0.005 | 610 | 819 | +209 (+0.0009) | 38 (0.0002) |
| 0 | 433 | 877 | +444 (+0.0020) | 36 (0.0002) |

Every muon found only with charge windows had a record with release 1.0 too, but it was not among the two sent. At the default noise, 769 of the 819 records shared an M1 or M2 pad with a sent candidate that ranked higher, so duplicate removal dropped them. In 445 of the 819 crossings a candidate that release 1.0 sent has another record or none with charge windows. We did not sort the other 374 further.

The muons found only with release 1.0 mostly have no record at all with charge windows (4,388 of 5,078 central muons between 2 and 3 GeV at the default noise). We looked at the first twelve of them without noise. In every one the muon's own M1 hit was missing or beyond the 3 GeV reach, and an M1 hit from another muon lay on the far side of the projection. Release 1.0 paired that hit with the muon's M2 hit and found the seed with a wrong pT and charge. This is the pairing that charge windows remove. Between 2 and 3 GeV, below the window pT, it costs 0.0106 of efficiency at the default noise, where the far hit is mostly a noise pad, and 0.0006 without noise. Above 3 GeV the gains outweigh it.

A candidate that matches no muon has a noise pad in M3 by definition, since every other M3 pad belongs to a muon within one pad. Without noise there are none with either table. With charge windows at the default noise, 4,482 of the 4,842 keep an M1 and an M2 pad that are both hits of generated muons, counted by the same one-off program. Such a track's hits lie on one side of a nearby noise seed, so a charge window holds them as the release 1.0 window did. At four times the default noise (`--occupancy 0.02`, same command) these candidates fall by 2.1 % (0.023524 to 0.023030 per crossing), the right charge rises from 0.940 to 0.947, and the efficiency moves from 0.8366 to 0.8363.

## Checks

`make -C model test` passes 68 tests at 0c498cc, with the tie and non-covering cases, every outcome of the set choice and the reference comparison with its four planted wrong rules. With charge windows off the model equals a release 1.0 reference on 3,000 dense crossings and the committed `generate_seed1.txt`.

## Not checked

- The one-off comparison program and its counts are not committed and not part of CI.
- Only the window pT of 3 GeV was run. A lower window pT fits the station maxima with charge windows (M1 width 14 of 24), and we did not measure it.
- The words of a set carry no charge constraint. A set 0 pair with both hits above the projection still gets a positive word, which we kept from release 1.0 and did not compare with a rule that rejects it.
- No top-level testbench case ran with charge windows, since the RTL of this branch has no SEARCH_CONTROL register. The smoke case on this branch fails its access check (`bench: FAIL access: table block 1 ended with status 2`), because the release 1.0 RTL refuses the SEARCH_CONTROL write at the end of the window load. Its 13,003 crossings compare. We did not run it against RTL that has the register.
