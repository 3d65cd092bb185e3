# Model efficiency and protocol model run

We ran the bit-exact model's efficiency command and the two Murphi models once at commit 50e275a. The model's parametrization, tables and the found rule are described in model/README.md.

## Efficiency and resolution

Command: `build/model/l1mu_model efficiency` with its defaults (200,000 crossings, seed 1, Poisson mean of one muon per crossing, noise 0.005 per pad per crossing, windows for 3 GeV with a two-sigma scattering margin). It took 2.3 s.

```
crossings 200000, muons in our quadrant 133161, candidates sent 72702, candidates matching no muon 676
                central seeds 8-55                         | edge seeds 0-7, 56-63
pT (GeV)      muons  effic  error    mean    rms charge |   muons  effic  error    rms
3-4           19450 0.7256 0.0032   0.139  1.302 0.9809 |    6477 0.7233 0.0056  1.258
6-8            4850 0.8037 0.0057   0.100  0.651 0.9941 |    1618 0.8232 0.0095  0.527
20-30           582 0.8986 0.0125   0.222  0.779 0.9694 |     173 0.8671 0.0258  0.945
3-100         44316 0.7667 0.0020   0.126  1.006 0.9838 |   14872 0.7661 0.0035  0.955
```

| Figure, 3 to 100 GeV | Central seeds 8 to 55 | Edge seeds 0 to 7 and 56 to 63 |
|---|---|---|
| Efficiency | 0.767 ± 0.002 | 0.766 ± 0.004 |
| RMS of (pT of code - true pT) / true pT | 1.01 | 0.96 |
| Charge correct | 0.984 | not split |

The ceiling from a station efficiency of 0.98 in five stations is 0.904. Most of the remaining loss comes from the nearest-hit rule. A noise pad or a second muon's hit lies nearer to the projection than the true hit, the M1 and M2 pair then fails the table's agreement test, and the seed makes no candidate. At 0.1 muons per crossing the efficiency rises to 0.837 and the RMS falls to 0.33. The edge seeds lose nothing measurable, because the default tables clip only seed 0, by one pad in M1 and M2.

The resolution is coarse because the table estimates pT from two pad offsets of a simple parametrization. It is the model's figure, and the board reproduces it bit for bit.

## Protocol models

Command: `make model` (rumur, C compiled with -O2 -mcx16, two threads).

| Model | States | Time | Result |
|---|---|---|---|
| Register protocol | 4,561,716 | 154 s | no error, liveness holds, covers hit |
| Core bridge | 3,199,085 | 16 s | no error, liveness holds, covers hit |

The broken variants (`make -C murphi check-broken`) each find their fault, as listed in the note on the register protocol and core bridge.

## Not run

- Efficiency at other occupancies was run only at 0.1 muons per crossing, by hand.
- The Ethernet protocol cases wait for the Ethernet ports, so the protocol rules are checked only in the model.
