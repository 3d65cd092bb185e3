# Bit-exact model

The model is a C++17 library (`libl1mu_model.a`) with a command-line front end (`l1mu_model`). It computes, for every crossing, the nine transmit payloads and the 64 candidate records that the board must produce from its 30 receive payloads, its tables and its active lane mask. It also generates muons and noise, builds the window and momentum tables, and measures efficiency and pT resolution. Every format it reads or writes is the one in the note "Data formats". The testbench links the library and calls it through its own DPI wrappers.

We build it with `make` (targets `all`, `test` and `clean`, products under `BUILD`, by default `../build/model`). It needs only g++ and the standard library. Floating-point contraction is switched off, so table contents and generated events do not change between machines.

## Library

The interface is `include/l1mu/model.hpp`, namespace `l1mu`. The parts that the testbench uses are stable.

| Function or type | Use |
|---|---|
| `process(tables, input, active_lane_mask)` | one crossing, pure function, gives `tx_payload[9]`, `records[64]` and `candidate[2]` |
| `Tables::build(physics, charge_windows)` | window and momentum tables from the parametrization, with one window set or two |
| `Tables::fill_momentum(physics)` | momentum words of the windows already in the tables, both halves when `charge_windows` is set |
| `Tables::write_load_file`, `read_load_file`, `apply_load_file` | table load format with SEARCH_CONTROL, both directions |
| `search_seed_detail(tables, pads, seed)` | every step of one seed's search, see "Search of one seed" |
| `EventGenerator(parameters, seed).next(crossing, &truth)` | receive payloads of one crossing and the generated muons |
| `link_word(payload, bc0, frame)`, `check_link_word` | 12-bit link word with frame and parity |
| `check_locked_word`, `delivered_payload`, `parity_error`, `slipped_word`, `ErrorLimit` | word checks of a locked lane, see "Word checks of a locked lane" |
| `pack_input`, `pack_front_end`, `pack_neighbor_output`, `extend` | lane packing and border vectors |
| `select_two`, `select_two_by_rank_order` | two-pass duplicate removal and its rank-order reference |
| `measure_efficiency` (in `efficiency.hpp`) | efficiency and resolution tables |
| `read_stimulus`, `write_stimulus` (in `stimulus.hpp`) | the stimulus file of the tool |

A receive lane whose bit is clear in the active lane mask contributes zero pads, as a masked or unlocked lane does on the board. The fast-command lane carries no pads, so its mask bit changes nothing in `process`. The neighbor outputs (tx 0 to 4) are built from our own pads after masking, and the sorter payloads (tx 5 to 8) from the two candidates. The model has no notion of RUN, latency or link lock. The testbench applies the RUN gate and the fixed latency itself, and gives `process` the payloads that each lane delivers after its word checks.

A seed without a candidate gives an all-zero record, so the kept-pad fields are zero too. This also holds when the momentum table returns a zero pT code.

`Tables::charge_windows` stands for SEARCH_CONTROL bit 0 (CHARGE_WINDOWS), which the host writes together with the tables. `process` searches every seed of a crossing with the value held in the tables it is given, so a caller that follows a run's settings keeps one `Tables` per setting.

### Word checks of a locked lane

Once locked, a lane checks every word against two expectations. Its frame bit must equal the one the lane expects, which is taken from the BC0 word that completes the lock and toggles with every later word. Its marker, even parity, must appear exactly at position 0 of the lane's own orbit count. A word also fails when the two words before it both failed these own checks, so a stuck input fails every word. A failing word is delivered as zero payload.

| Function or type | Result |
|---|---|
| `check_locked_word(word, expected_frame, expected_marker, two_before_failed)` | `WordCheck` with `frame_error`, `marker_error`, `chained`, `own_failed()` and `failed()` |
| `WordHistory::check(word, expected_frame, expected_marker)` | the same, with the own checks of the two words before kept from the earlier calls |
| `delivered_payload(word, check)` | the word's payload, or zero when it failed |
| `parity_error(word, expected_marker)` | one PARITY_ERRORS count: a marker away from position 0 or a missing marker at position 0, whatever the frame bits |
| `slipped_word(word, previous, bits)` | the word read by a receiver whose lane arrives later by whole unit intervals, its low bits from the end of the previous word |
| `ErrorLimit(limit)` | failing words since position 0, the word there included; `count` returns true on the word that takes the count above the limit |

A flipped frame bit also breaks the parity, so it fails both checks of one word. A lane read one unit interval late fails about three words in four with random payloads, since the frame check reads payload bit 9 and the marker check sees even parity whenever the parity bits of two neighbouring words agree. With the sparse pads of a front-end lane nearly every word fails (over 3,400 an orbit in `slipped_lane_fails_most_words`), so such a lane passes the default LANE_ERROR_LIMIT of 2,047 (`default_error_limit`) within an orbit of its count.

`record_error_flags` takes a fourth argument for error flag bit 5, `error_commands_lost`, set when a fast-command word was dropped or the fast-command lane was inactive since the previous queued accept.

### Search of one seed

The model follows the search rule of the specification, section "Charge-dependent windows". With CHARGE_WINDOWS clear it gives release 1.0's nearest hit in one window, ties to the lower pad. With it set, M1 and M2 are searched under both window sets with the two one-sided encoders, and the set with the nearer M1 hit, then the nearer M2 hit, then set 0 wins. Only the winning set's momentum word is read. When that word has pT code zero the seed has no candidate, even if the other set would have had a word.

`search_seed_detail` returns a `SeedSearch`, and `search_seed` returns its `record`. All offsets are counted from the projected pad. When `charge_windows` is clear, set 1 is set 0, and every field of set 1 equals that of set 0.

| Field | Content |
|---|---|
| `enabled`, `seed_fired`, `confirmed` | every searched width non-zero, M3 fired, M4 and M5 each with a hit in its window |
| `m1`, `m2` | one `StationSearch` per station |
| `m1.start[q]`, `m1.width` | window start of set q and the shared width, limited to the station maximum |
| `m1.span_first`, `m1.span_last` | search span, from the lower start to the higher end |
| `m1.below`, `m1.above` | highest fired offset at or below zero and lowest fired offset above zero in the span, `no_offset` when none |
| `m1.found[q]`, `m1.kept[q]`, `m1.index[q]` | kept hit under set q, its offset and its window index modulo 32 (M1) or 16 (M2) |
| `candidate[q]` | set q has a candidate before the momentum lookup |
| `winning_set` | 0 or 1, and -1 when neither set has a candidate |
| `momentum_address`, `momentum_word` | 13-bit address with the winning set in bit 12, and the word read there |
| `record` | candidate record from the winning set's kept hits, zero when the word's pT code is zero |

`search_station(pads, station, projected_pad, start, width)` gives the `StationSearch` of one station alone.

## World and generator

The generator builds a world of three adjacent quadrants along x: the lower neighbor, ours and the upper neighbor. Pads are numbered in our frame, so M1 pad 64 is pad 0 of the upper neighbor. Our receive payloads are packed from this world exactly as the neighbors would send them, so border pads always agree with tracks that cross an edge. Noise is drawn on all 720 pads of the world.

For each crossing the generator draws a Poisson number of muons and, for each muon:

- pT from a spectrum falling as pT^-3 between 2 and 100 GeV (inverse transform, which needs only a square root),
- charge plus or minus with equal probability,
- an M3 position uniform over our 64 pads plus 16 pads beyond each edge, so tracks from the neighbors reach our borders,
- in station s, the hit x_s = position × pads_s / 64 + q × b_s / pT + g × σ_s / pT, where g is a unit Gaussian, and the fired pad is floor(x_s),
- a per-station efficiency. A station that misses the muon fires nothing.

The bending b_s and scattering σ_s are given in the station's own pads times GeV. M4 and M5 pads are two and four M3 pads wide, so their displacements are smaller in M3 units. M4 and M5 bend the other way from M1 and M2.

| Station | b_s (pads GeV) | σ_s (pads GeV) | Efficiency |
|---|---|---|---|
| M1 | +27 | 3 | 0.98 |
| M2 | +15 | 2 | 0.98 |
| M3 | 0 | 0 | 0.98 |
| M4 | -3 | 1 | 0.98 |
| M5 | -1.5 | 0.5 | 0.98 |

Random numbers come from our own xoshiro256** seeded through splitmix64. The Gaussian is the sum of twelve uniforms minus six, which stops at six sigma. The Poisson draw uses Knuth's product method with an exponential from a series in plain arithmetic. No libm function other than square root decides a random outcome, so a seed gives the same events on every platform. The fast-command payload is BC0 on crossing 0 and zero otherwise.

## Tables

### Windows

The window of seed i in station s holds every pad that a muon of pT at or above the window pT (3 GeV) can hit, for both charges, with a margin of two scattering sigmas. The seed pad covers [i, i + 1) in M3, so

    reach = (|b_s| + 2 σ_s) / 3 GeV
    first pad = floor(i × pads_s / 64 - reach)
    last pad  = ceil((i + 1) × pads_s / 64 + reach) - 1

A window wider than the station maximum is trimmed from the side farther from the seed centre. It is then clipped to the extended vector. The entry stores start = first pad - projection and width = last - first + 1. Without charge windows the alternate starts are zero.

| Station | Reach (pads) | Width | Maximum | Spare | Seed 0 | Seed 63 reaches |
|---|---|---|---|---|---|---|
| M1 | 11.0 | 23 | 24 | 1 | clipped to 22 at pad -10 | 74 of 77 |
| M2 | 6.33 | 15 | 16 | 1 | clipped to 14 at pad -6 | 70 of 73 |
| M4 | 1.67 | 5 | 8 | 3 | fits, from pad -2 | 33 of 35 |
| M5 | 0.83 | 3 | 4 | 1 | fits, from pad -1 | 16 of 17 |

Only seed 0 is clipped with these defaults, and only by one pad in M1 and M2. The upper border holds every window.

### Momentum

Each valid pair of window indices (a, b) of a seed gives the M1 and M2 offsets d1 = start1 + a and d2 = start2 + b from the projection. We estimate the curvature k = q / pT by weighted least squares,

    k = (b1 d1 w1 + b2 d2 w2) / (b1² w1 + b2² w2),   w_s = 1 / (1/6 + (σ_s k)²)

iterated four times from k = 0. The 1/6 is the mean variance of a rounded pad offset when the track position inside the seed pad is uniform. The pair is a muon when M2 agrees with M1:

    |d2 - (b2 / b1) d1| ≤ 1 + 3 |k| sqrt(σ2² + (b2 / b1)² σ1²)

The one pad covers rounding, and the rest is three sigmas of scattering at the estimated pT.

A pair that fails the test still gives a word. It takes the pT and charge of the station that bends more, k = d_s / b_s for whichever of M1 and M2 has the larger |d_s / b_s|, and M1 on a tie. The search keeps the nearest hit in each window, so a noise hit or another muon's hit displaces the true one only when it lies nearer the projection. Of two hits that disagree, the one farther out in bending units is therefore the likelier to be the muon's own, and its estimate is the lower pT, which is also the safer error for a trigger threshold. Indices outside the window are zero, and so is the whole of window set 1 in tables without charge windows.

### Charge windows

With `--charge-windows` the builder writes one M1 and one M2 window per charge and sets SEARCH_CONTROL. A muon of charge q lands at q b_s / pT plus its scattering, so in M1 and M2, where b_s is positive, negative muons lie below the projection and positive ones above. Set 0 holds the negative muons' windows and set 1 the positive ones'. With the bending reversed, set 0 would lie above. Each window holds what one charge reaches at or above the window pT, with two scattering sigmas to both sides,

    first pad = floor(i × pads_s / 64 + min(0, q b_s / 3 GeV) - 2 σ_s / 3 GeV)
    last pad  = ceil((i + 1) × pads_s / 64 + max(0, q b_s / 3 GeV) + 2 σ_s / 3 GeV) - 1

and it is trimmed and clipped like a release 1.0 window. Both sets share one width, so we take the larger of the two clipped widths and widen the narrower window on its inner side, towards the other charge. Where that would run past the border map, the window moves inward instead. Every window therefore covers its projected pad, and the one-sided search keeps the nearest hit of each window. M4 and M5 keep their release 1.0 windows.

| Station | Bending reach | Margin | Set 0 | Set 1 | Width | Search span | Release 1.0 width |
|---|---|---|---|---|---|---|---|
| M1 | 9 | 2 | -11 to +2 | -2 to +11 | 14 | -11 to +11 | 23 |
| M2 | 5 | 1.33 | -7 to +2 | -2 to +7 | 10 | -7 to +7 | 15 |

The span of the two sets is the release 1.0 window, so the encoders see the same pads as before. Seed 0 loses pad -11 of its set 0 M1 window and pad -7 of its set 0 M2 window to the lower border, and both windows grow by one pad upward instead, to -10 to +3 and -6 to +3. Seed 63 reaches M1 pad 74 and M2 pad 70 in set 1 and is not clipped.

The momentum table fills both halves, with bit 12 of the address equal to the set. The word of an index pair is the release 1.0 word of its M1 and M2 offsets under that set's starts, so the halves agree wherever the windows overlap. With the defaults, 17,920 words are in use, 140 pairs per set and seed.

The pT code is pT / 0.5 GeV rounded to the nearest integer, limited to 1 to 255. A straight track (k = 0) and anything at or above 127.25 GeV get 255. The charge bit is one when k > 0, that is when the M1 and M2 hits lie above the projection. With the defaults, every one of the 22,043 pairs inside the windows has a non-zero word, and 6,839 of them pass the agreement test. The other rules for a failing pair (`--disagreement`) are kept for comparison: `reject` writes a zero word as the first tables did, `pair` keeps the combined estimate, and `m1` and `m2` always take that station.

## Command-line tool

| Command | Output |
|---|---|
| `l1mu_model tables --out DIR [--sparse]` | `DIR/windows.txt` and `DIR/momentum.txt` |
| `l1mu_model generate [--crossings 16] [--seed 1] [--orbit 3564] [--first-crossing 0] [--mask 3FFFFFFF] [--out FILE] [--no-truth]` | stimulus file, standard output without `--out` |
| `l1mu_model efficiency [--crossings 200000] [--seed 1] [--mask 3FFFFFFF]` | efficiency and resolution table |
| `l1mu_model replay --in FILE [--mask HEX]` | recomputes every X line, exit status 1 on any mismatch |

Every command takes the physics options, and `generate`, `efficiency` and `replay` take `--tables DIR` to use load files instead of built tables. Loaded tables take CHARGE_WINDOWS from their SEARCH_CONTROL line, so `--charge-windows` beside `--tables` is refused.

| Option | Default | Meaning |
|---|---|---|
| `--bending` | 27,15,0,-3,-1.5 | b_s for M1 to M5 |
| `--scattering` | 3,2,0,1,0.5 | σ_s for M1 to M5 |
| `--window-pt` | 3 | GeV, lowest pT the windows accept |
| `--window-sigmas` | 2 | scattering margin of the windows |
| `--consistency-sigmas` | 3 | scattering allowance of the M1 and M2 agreement |
| `--consistency-pads` | 1 | rounding allowance of the M1 and M2 agreement |
| `--disagreement` | lower-pt | word of a pair that fails the agreement: `reject`, `pair`, `m1`, `m2` or `lower-pt` |
| `--pt-per-code` | 0.5 | GeV per pT code |
| `--charge-windows` | off | build one M1 and one M2 window per charge and set CHARGE_WINDOWS |
| `--pt-low`, `--pt-high` | 2, 100 | GeV, limits of the pT^-3 spectrum |
| `--muons-per-crossing` | 1 | Poisson mean over the 96 generated M3 pads |
| `--occupancy` | 0.005 | noise probability per pad per crossing |
| `--efficiency` | 0.98 | efficiency of every station |
| `--position-margin` | 16 | M3 pads generated beyond each edge |

Errors in the options or the files end the tool with exit status 2 and a message.

### Load files

Each line is `W <address> <data>`, a six-digit hexadecimal register address and eight-digit hexadecimal data, and `#` starts a comment. `windows.txt` writes WINDOW_LOW then WINDOW_HIGH for each of the 64 seeds, because the WINDOW_HIGH write commits the entry, and ends with the SEARCH_CONTROL write (0x01000B, bit 0 CHARGE_WINDOWS). `momentum.txt` writes all 65,536 MOMENTUM words, window set 1 included. With `--sparse` it leaves out zero words, which is only correct when the table memory starts at zero. The reader accepts an optional `0x` prefix, and it rejects any other command, field count, digit, oversized data or address outside the two tables and SEARCH_CONTROL. A SEARCH_CONTROL write sets `charge_windows`, and a file without one leaves it as it was. Release 1.0 load files have no such line and load with charge windows off.

### Stimulus file

Lines starting with `#` hold the command line and the parameters. Each crossing has one X line, preceded by an M line for each generated muon.

    M <crossing> <charge> <pT> <position> <M1 pad> <M2 pad> <M3 pad> <M4 pad> <M5 pad>
    X <crossing> <rx 0> ... <rx 29> <tx 0> ... <tx 8>

Payloads are three-digit hexadecimal. Pads are in our numbering over the three quadrants, and `-` marks a station that missed the muon. The tx payloads are the outputs computed from that crossing's own inputs with the given mask. They carry no latency and no RUN gate.

## Efficiency

A generated muon whose M3 pad lies in our quadrant is counted in its true pT bin. It is found when one of the two sent candidates has its seed within one pad of the muon's M3 pad. Muons on seeds 0 to 7 and 56 to 63 are counted as edge seeds, apart from the rest. A sent candidate with no own muon within one pad is counted as matching no muon.

The resolution uses the residual r = (pT of the code - true pT) / true pT of each found muon and its nearest matching candidate. We give three figures, because the tails of r set its RMS.

- RMS is the root mean square of r.
- Core is half the width of the central 68 % of r, from its 16th to its 84th percentile.
- Tail is the fraction of found muons whose r lies more than three cores from the median.

The run with every default at commit 61f005c (`l1mu_model efficiency`, 200,000 crossings, seed 1) gives:

| pT (GeV) | Muons | Efficiency | Mean | RMS | Core | Tail | Charge right | Edge muons | Edge efficiency | Edge RMS |
|---|---|---|---|---|---|---|---|---|---|---|
| 2-3 | 55,744 | 0.500 | 0.475 | 2.221 | 0.255 | 0.113 | 0.899 | 18,229 | 0.504 | 2.321 |
| 3-4 | 19,450 | 0.834 | 0.167 | 1.245 | 0.151 | 0.062 | 0.956 | 6,477 | 0.853 | 1.192 |
| 4-5 | 8,941 | 0.858 | 0.105 | 0.774 | 0.154 | 0.054 | 0.965 | 3,075 | 0.862 | 0.626 |
| 5-6 | 4,885 | 0.875 | 0.099 | 0.647 | 0.159 | 0.033 | 0.973 | 1,624 | 0.879 | 0.779 |
| 6-8 | 4,850 | 0.873 | 0.098 | 0.633 | 0.157 | 0.041 | 0.978 | 1,618 | 0.896 | 0.517 |
| 8-10 | 2,252 | 0.873 | 0.111 | 0.578 | 0.192 | 0.054 | 0.988 | 747 | 0.879 | 0.481 |
| 10-15 | 2,159 | 0.892 | 0.158 | 0.694 | 0.253 | 0.046 | 0.984 | 777 | 0.884 | 0.644 |
| 15-20 | 790 | 0.899 | 0.214 | 0.746 | 0.335 | 0.087 | 0.980 | 246 | 0.833 | 0.730 |
| 20-30 | 582 | 0.914 | 0.208 | 0.777 | 0.436 | 0.034 | 0.959 | 173 | 0.873 | 0.943 |
| 30-50 | 276 | 0.942 | 0.458 | 1.238 | 1.265 | 0.000 | 0.827 | 95 | 0.968 | 1.183 |
| 50-100 | 131 | 0.908 | 0.278 | 0.846 | 0.916 | 0.000 | 0.689 | 40 | 0.900 | 0.890 |
| 3-100 | 44,316 | 0.856 | 0.139 | 0.975 | 0.169 | 0.061 | 0.964 | 14,872 | 0.866 | 0.923 |

Sent candidates matching no muon come to 0.0048 per crossing. The statistical error of the 3-100 GeV efficiency is 0.002 for central seeds and 0.003 for edge seeds. Edge seeds come out a little higher, with or without noise, so they lose nothing measurable to the one-pad clipping of seed 0. Their core is 0.172 and their tail 0.062, as in the centre.

The product of the five station efficiencies is 0.904, but two sent candidates per crossing cannot carry every muon. With perfect stations and no noise (`--efficiency 1 --occupancy 0`, 1,000,000 crossings), 0.941 of the 3-100 GeV central muons are found at one muon per crossing and 0.995 at a tenth of that. Times the station product that is 0.851 and 0.900. The defaults reach 0.856 and 0.889, so the noise and the nearest-hit rule now cost little. At a tenth of the muon density (`--muons-per-crossing 0.1`) the RMS falls to 0.33. The large RMS at high pT comes from the pad size. A 50 GeV muon bends by half an M1 pad, so its code and charge rest on one pad of rounding. The comparison with the other rules for a failing pair is kept in the run record "Model efficiency with one-station words".

Charge windows at the same 3 GeV window pT (`--charge-windows`, 1,000,000 crossings, seed 1, commit e02917a) raise the central 3 to 100 GeV efficiency from 0.8558 to 0.8567 and the right charge from 0.963 to 0.967, and change the RMS, core and tail by at most 0.002 and the candidates matching no muon by 0.2 %. Between 2 and 3 GeV the efficiency falls from 0.496 to 0.486, because a far hit on the wrong side no longer stands in for a soft muon's own M1 hit. The run record "Model efficiency with charge-dependent windows" has the figures without noise and the cause.

## Tests

`make test` runs 68 tests and ends with `N passed, N failed`. The directed cases are text files in `tests/cases/model`, one `case` block per check, with `fire`, `window`, `alternate`, `charge_windows`, `momentum`, `mask` and `expect` statements.

| Group | What is checked |
|---|---|
| Link word | known words, parity and frame for all payloads, every single-bit error rejected, one BC0 marker per orbit |
| Packing | front-end round trip, border vectors against a random world for every pad, our outputs equal the neighbors' inputs, directed border map (upper M1 64 arrives as U bit 0, our M1 0 leaves on tx 0 bit 0, all fields of U and D) |
| Tables | field positions of the window entry, momentum address layout, pT code scale, default windows and their lower-edge clipping, clipping at both edges, momentum words against the bending, the word of a disagreeing pair under each rule, words in use (22,043 by default, 6,839 under `reject`), load file round trip (full and sparse), WINDOW_HIGH commit, nine malformed lines rejected |
| Search | candidate rule with each station missing, zero width, zero pT code, width above maximum, nearest hit with ties to the lower pad, window indices into the momentum address, bend saturation, border flag |
| Selection | ranking ties to the lower seed, shared M1 and shared M2 directed cases, two-pass equals rank-order removal on 20,000 crowded random crossings (the runner-up is dropped in 4,647 of them) and on 2,000 dense searched crossings |
| Masking | masking a lane equals zeroing its payload on 300 generated crossings, directed cases for front-end, neighbor and fast-command lanes |
| Generator | fixed random stream, series exponential, Poisson mean, determinism, BC0 on crossing 0 only, world and border agreement, spectrum, charge and position fractions, resolution core and tail of a known residual set |
| Charge windows | the tie case (set 1 wins on M2 and sends code 17 positive, not 5 negative) and non-covering case (M2 offset 0 kept with index 16, wrapped to 0), nearer M1 in either set, equal M1 and nearer M2 in either set, equal M1 and M2 to set 0, equal distance inside a set to the lower pad, hits on one side only, M1 and M2 on opposite sides, sets that differ only in M2, a zero word of the winning set, alternates ignored with the bit clear, built windows at both borders |
| Charge rule | the search against a reference written from the rule text on 200,000 random seeds with random starts and widths, covering or not, charge windows off equal to a release 1.0 reference on 3,000 dense crossings, covering windows keep each set's nearest hit, built windows cover their projected pad and reach the window pT on their side, both momentum halves (17,920 words), SEARCH_CONTROL in the load file, last write wins, bit 1 rejected |
| Tool | tables read back equal with and without `--charge-windows`, `--charge-windows` refused beside `--tables`, `generate` equals the committed `generate_seed1.txt`, `replay` passes it and fails a copy with one flipped sorter bit, an unknown `--disagreement` rule is refused |

We have seen the main checks fail on bad input. The equality check is run against a rule that drops only M1 sharers, and it differs on 2,475 of 20,000 crossings. The directed runner must report a case with a wrong expectation, an unknown statement and a missing file. Inverting the parity, moving the lower-edge border map by one pad, breaking the tie rule or dropping the M2 comparison from the duplicate rule each fails at least two tests. Both selection functions share the pad comparison, so a fault in it is caught by the directed cases and not by the equality check. Taking the station that bends less for a disagreeing pair fails four tests. A core measured from the median instead of the 16th percentile, or tails counted from zero instead of the median, fails the resolution test.

The reference comparison of the charge rule is run against four wrong rules. Letting M1 alone decide the set differs on 942 of 20,000 seeds, the nearest hit inside each window on 8,007, ties kept on the upper pad on 304 and an address without the set bit on 5,579. Planted in a copy of the model, a set choice without M2, ties kept on the upper pad and an address without the set bit fail 4, 8 and 5 tests. A span of set 0 alone, alternates ignored and a strict compare at a window start fail 6, 5 and 7. A 5-bit M2 index field fails only the non-covering case, because the momentum address keeps 4 bits of it anyway.

`tests/cases/model/generate_seed1.txt` is generated by `l1mu_model generate --crossings 64 --seed 1`. It must be regenerated with that command whenever the parametrization or the generator changes on purpose.

## Left out

- Clusters of two or more pads per muon, hits from other crossings, and correlated scattering between stations.
- Link errors, word lock, deskew, latency and the RUN gate. These belong to the testbench, and so does taking CHARGE_WINDOWS at each crossing's start.
- The neighbors' own search. Only their border pads are modelled, not their candidates.
