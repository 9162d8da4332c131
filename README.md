# Gironde-SMU

Gironde-SMU is the shadow-map unit of one shader cluster of an automotive display GPU. Its
depth backend takes 2x2 quads from the rasterizer, tests them against a double-buffered 32x32
tile of D16 depths held in four 1R1W register-file banks and streams every finished tile to the
memory fabric. Its compare sampler takes shadow lookups from the texture pipe, reads four texels
from a direct-mapped cache of the shadow map (four single-port banks), compares them with the
lookup's reference and returns the exact bilinear visibility. The block is one flat level in
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with eight SRAM macros and an L-shaped outline, built with
three sampler lanes (`LANES = 3`), as speed grade 1200 at 1.2 GHz for the chip's faster
part, in a compact outline of 15,370 um2 for the chip's next floorplan, as a base with spare cells
on which later changes of function are made in the metal masks alone, in the compact
outline again with less power, and with a compare cache twice as large in an L of its own.

<img src="runs/layout-eco1.png" alt="Routed layout of the L-shaped block, release 1.1" width="420">
<img src="runs/layout-g1200.png" alt="Routed layout of speed grade 1200, release 1.2" width="420">
<img src="runs/layout-compact.png" alt="Routed layout of the compact outline, release 1.3" width="378">
<img src="runs/layout-spares-pool.png" alt="Placement of the spare-cell base, release 1.4, with the spare clusters marked" width="420">
<img src="runs/layout-lp.png" alt="Routed layout of the power recovery on the compact outline, release 1.5" width="378">
<img src="runs/layout-cache128.png" alt="Routed layout of the large-cache derivative, release 1.6" width="420">
<img src="runs/layout-cache128-eco3.png" alt="Placement of ECO 3 on the large-cache derivative, release 1.7, with the new cells marked" width="420">

Release 1.1 adds the GREATER and GEQUAL depth functions (`control[1:0]`, for a reversed depth
buffer) to release 1.0 as a functional ECO on the released layout. Release 1.2 is speed grade
1200: release 1.1's function implemented anew at a core period of 832 ps, in release 1.1's
outline and pins, for the chip's faster part. Release 1.3 is the compact outline: release
1.1's function at 1.0 GHz laid out anew in a 156.816 x 98.010 um L at 65% utilization, with
release 1.1's ports on the same edges in the same order. Release 1.4 is a spare-cell base of
release 1.1's function in release 1.1's outline and pins, with 99 clusters of spare cells and
an ECO hook on each lane's pass bit, and ECO 2 on it in metal only: the ALWAYS depth function
(`control[2]`) and `id` version 2, with no cell added, removed, moved or resized. Release 1.5
is release 1.3's function and outline laid out again for less power, with each data input
ANDed with its link's valid behind the pin and the configuration and read-hold registers behind
clock gates on their strobes. Release 1.6 is release 1.5's function with a compare cache of
128 blocks, each of the four parity banks in two 256x64 halves (twelve macros in all), in a
new L of 208.656 x 130.410 um at 52% with release 1.5's ports in their order. Release 1.7 is
ECO 3 on each of those eight layouts: a tile takes `resolve_base` into its input buffer entry
when its `rast_last` beat is accepted, where releases 1.0 to 1.6 take it when the beat leaves
the buffer, so a write raised while the beat waits for a slot or behind the resolve's share no
longer moves the tile into the new map. Each is signed off as its own configuration, and one
`make signoff` rebuilds and runs the sign-off of all sixteen with the release bars
(`make signoff-eco3` the eight of release 1.7 alone).

**Releases 1.0 to 1.6 resolve a tile that waits in the input buffer at a `resolve_base`
written after its last beat was accepted.** Release 1.7's configurations (ECO 3) do not; the
earlier layouts stay buildable and signed off as released.

**Release 1.5 is not signed off on its power target.** Its standard cells draw 13.33 mW at full
load against the 12.72 mW (8% under release 1.3) that the job set, and the sign-off's power
figure is 70.77 mW against the locked goal of 70.1 mW, so `gironde_smu_lp` gives SIGNOFF OPEN
with those two items listed in `signoff/pending`. Every other check of it passes. ECO 3 on it
(`gironde_smu_lp_eco3`) misses the same two, at 13.36 mW and 70.79 mW, and its views read back
up to 33.1 ps pessimistic at one output, over the 25 ps allowed. All three are listed the same
way.

| release | what it is | run behind it | commit |
|---|---|---|---|
| 1.0 | the block as released, rebuilt unchanged from its frozen RTL and scripts | `release-1` (clean checkout of 0953e9d), `release-2` (271309a), and again in `release-1.1` to `release-1.6` with the same final DEF | 271309a |
| 1.1 | release 1.0 with ECO 1: RTL, bench, model and case patches in `eco/eco1/`, the layout edit by `make eco1`, its own sign-off configuration `signoff/gironde_smu_eco1.toml` | `release-1.1` (clean checkout of 17722c5, both configurations, 62 min on eight cores), and again in `release-1.2` to `release-1.6` with the same final DEF | 17722c5 |
| 1.2 | speed grade 1200: release 1.1's sources at 832 ps, a new layout by `make g1200` in release 1.1's outline and pins, its own sign-off configuration `signoff/gironde_smu_1200.toml` | `release-1.2` (clean checkout of 3d1a7a5, all three configurations, 54.7 min on eight cores), and again in `release-1.3` to `release-1.6` with the same final DEF | 3d1a7a5 |
| 1.3 | the compact outline: release 1.1's sources at 1.0 GHz, a new layout by `make compact` in a 15,370 um2 L, its own sign-off configuration `signoff/gironde_smu_compact.toml` | `release-1.3` (clean checkout of 6e31aa2, all four configurations, 68.9 min on eight cores), and again in `release-1.4` to `release-1.6` with the same final DEF | 6e31aa2 |
| 1.4 | the spare-cell base (`make spares`, `signoff/gironde_smu_spares.toml`) and ECO 2 on it in metal only (`make eco2`, RTL, bench, model and case patches in `eco/eco2/`, `signoff/gironde_smu_eco2.toml`) | `release-1.4` (clean checkout of d0135f3, all six configurations, 100.8 min on eight cores), and again in `release-1.5` and `release-1.6` with the same final DEFs | d0135f3 |
| 1.5 | the power recovery on the compact outline: release 1.3's sources with a power patch (`lp/rtl.patch`), a new layout by `make lp` in release 1.3's outline and pins, its own sign-off configuration `signoff/gironde_smu_lp.toml`; SIGNOFF OPEN on its power goal | `release-1.5` (clean checkout of e21edee, all seven configurations, 134.8 min on eight cores: six SIGNOFF PASS, `gironde_smu_lp` SIGNOFF OPEN on its power goal), on the layout of the record run `lp-record-2`, and again in `release-1.6` with the same final DEF and the same verdict | e21edee; later commits change only records, documents and a CI target |
| 1.6 | the large-cache derivative: release 1.5's sources with a cache patch (`cache128/rtl.patch`) and its bench patch (`cache128/bench.patch`), a new layout by `make cache128` in a 27,211 um2 L at 52% with release 1.5's ports in their order, its own sign-off configuration `signoff/gironde_smu_cache128.toml` | `release-1.6` (clean checkout of 1cb9cc0, all eight configurations, 274.1 min on eight cores: seven SIGNOFF PASS, `gironde_smu_lp` SIGNOFF OPEN on its power goal as in `release-1.5`), on the layout of the record run `cache128-record-2` | 1cb9cc0; later commits change only records, documents and a CI target |
| 1.7 | ECO 3 on each of the eight layouts above: RTL and bench patches in `eco/eco3/`, the layout edit by `make eco3-CONFIG` on each final database, a sign-off configuration for each (`signoff/gironde_smu_eco3.toml` on release 1.0, `signoff/gironde_smu_CONFIG_eco3.toml` on the others) | `release-1.7` (`make signoff-eco3` on a clean clone of 0438c76, 122.5 min on eight cores: six SIGNOFF PASS with the release bars, ECO 3 on the power recovery SIGNOFF OPEN on its listed power goal, ECO 3 on ECO 2 stopped on a missing source target) and `release-1.7-eco2` (`make eco3-eco2-signoff` on a clean clone of 1adfabf: SIGNOFF PASS), every ECO 3 final DEF as in the record runs `eco3-CONFIG-record-1` (`eco3-base-record-2`, `eco3-eco2-record-2`) | 1adfabf |

The ECO's layout is release 1.0's with 142 cells added (15 for the function, 127 repair
buffers) and none removed, resized or moved. The grade's layout is new: synthesis at 832 ps,
placement, clock tree and routing in release 1.1's outline, with release 1.1's pins (every LEF
pin equal to the byte) and its mean clock insertion within 10 ps at every corner, so it drops
into the chip in release 1.1's place. The compact outline's layout is new too, with release
1.1's pins respread over the shorter edges in their order, and release 1.5 keeps release 1.3's
outline and pins exactly. The release note (doc/release.rst) lists what each
release delivers and its known limits, and doc/integration.rst says what changes for the chip.

## Targets and results

One table for each sign-off configuration. The runs are recorded in [runs/](runs/) (table in
`runs/runs.csv`).

### ECO 3 on every configuration (release 1.7)

Each configuration's own targets stand as in its release's table below, and ECO 3 must keep
them. The figures are from each configuration's record run (`eco3-CONFIG-record-1`;
`eco3-base-record-2` and `eco3-eco2-record-2`) and the own checks on the same layout
(runs/eco3.rst). Every configuration keeps its release's ports, pins, pin order, outline and
placement (frozen check against the release's final DEF), moves no cell, and passes its
floorplan check and the equivalence check of its final netlist against its patched RTL. Every
own check passes but the power recovery's full-load figure and read-back.

| configuration | sign-off | setup at SS, hold | power | cells added (at most 300) | port registers from the mean, SS (limit 30 ps) | idle, depth-only | scan flops | read-back |
|---|---|---|---|---|---|---|---|---|
| `gironde_smu_eco3` (release 1.0) | SIGNOFF PASS, 29 checks | +73.7, +5.9 ps | 70.87 mW | 163 | 14.7 ps | 13.9%, 41.2% | 5,182 | PASS (19.9 ps) |
| `gironde_smu_eco1_eco3` (release 1.1) | SIGNOFF PASS, 29 checks | +72.1, +6.4 ps | 70.93 mW | 163 | 14.7 ps | 13.9%, 41.4% | 5,183 | PASS (19.9 ps) |
| `gironde_smu_1200_eco3` (release 1.2) | SIGNOFF PASS, 29 checks | +18.0, +9.9 ps | 80.71 mW | 181 | 21.8 ps | 14.2%, 41.9% | 5,183 | PASS (14.5 ps) |
| `gironde_smu_compact_eco3` (release 1.3) | SIGNOFF PASS, 29 checks | +82.4, +7.7 ps | 71.30 mW | 271 | 28.1 ps | 14.7%, 41.3% | 5,183 | PASS (13.6 ps) |
| `gironde_smu_spares_eco3` (release 1.4 base) | SIGNOFF PASS, 29 checks | +67.0, +9.5 ps | 71.34 mW | 162 | 21.4 ps | 14.8%, 42.2% | 5,183 | PASS (18.8 ps) |
| `gironde_smu_eco2_eco3` (release 1.4 ECO 2) | SIGNOFF PASS, 29 checks | +59.4, +9.5 ps | 71.36 mW | 201 | 21.3 ps | 14.8%, 42.2% | 5,184 | PASS (13.4 ps) |
| `gironde_smu_lp_eco3` (release 1.5) | SIGNOFF OPEN, 28 checks (power goal, listed) | +62.3, +9.1 ps | 70.79 mW | 162 | 23.5 ps | 7.2%, 35.7% | 5,183 | **FAIL** (33.1 ps setup, 32.8 ps hold pessimistic at `tex_rsp_vis[0]`, limit 25, listed) |
| `gironde_smu_cache128_eco3` (release 1.6) | SIGNOFF PASS, 29 checks | +70.7, +9.8 ps | 95.16 mW | 161 | 29.5 ps | 8.5%, 36.3% | 5,891 | PASS (18.7 ps) |

The power recovery's full-load figure is 13.358 mW against its limit of 12.72 mW, as release
1.5's is, and `signoff/pending` lists it with the power goal. Its views fail the read-back at
one output, where the Liberty view errs up to 33.1 ps on the safe side (Gironde-SMU integration notes,
Release 1.7), and `signoff/pending` lists that miss too.

### gironde_smu_cache128 (release 1.6, core clock 1.0 ns, large-cache derivative)

Every figure is from `cache128-record-2` (the record run of the layout `cache128-layout-2`) and
the own checks on the same layout, unless the row names another run; the release run `release-1.6` rebuilt this layout to the same final DEF and signed it off with the release bars. The
release 1.5 column is `lp-record-2`.

| target | specification and job | release 1.5 | release 1.6 | status |
|---|---|---|---|---|
| compare cache | 128 blocks, each parity bank two `fakeram_256x64` halves, 12 macros | 64 blocks, 8 macros | 128 blocks, index `{by[2:0], bx[3:0]}`, tag `{by[8:3], bx[8:4]}`, half `bx[3]`; 12 macros | met |
| refills in the sweep's second pass (`bench_sweep_refills`) | 0 (locked goal); release 1.5 measured with the same bench | 128 (`cache128-bench-release15-2`) | 0 | met |
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +74.2 ps func | +84.5 ps func, +466.4 ps shift | met |
| hold at SS and FF, every mode | met | +10.5 ps at FF | +29.4 ps at SS, +11.1 ps at FF | met |
| fragments per cycle, lookups per lane and cycle | 4, 1 | 4.000, 3.000 | 4.000, 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | 10 | met, no margin |
| SLVT share of cells | at most 25% | 0.00% | 0.00% | met |
| flops behind clock gates | at least 90% | 98.50% | 98.61% | met |
| idle and depth-only standard-cell power | at most 15% and 50% of full load | 7.2%, 35.6% | 8.5% (1.231 of 14.508 mW), 36.2% (5.250 mW) | met |
| input isolation | every data input behind an AND with its link's valid; no converter or multiplier input toggles without a valid operand | met | 562 of 562 data bits behind an AND2 with their link's valid, passing data only while it is high; no converter or multiplier input changes without a valid operand | met |
| static IR drop, 3 mW for each of the 12 macros | at most 3% per rail | 1.13%, 0.98% | 1.13% on VDD, 1.05% on VSS at 95.1 mW | met (estimate) |
| outline | the specification's L at 52% from this netlist; floorplan check 50% to 54%; die at most 27,900 um2 (locked) | 15,370 um2 | 208.656 x 130.410 um, notch corner (125.280, 71.820); 27,211 um2; 51.90% at the floorplan | met |
| ports, pin edges, pin order | release 1.5's, respread over the new edges | 903 signal pins | frozen `ports` and `pin_order` against release 1.5's final DEF: 0 changes; floorplan check: every pin on its edge in release 1.5's order; 905 LEF pins | met |
| port registers' clock | within 30 ps of the mean `core_clk` insertion at SS, TT, FF | 20.8 ps at SS | 29.8, 17.9, 11.2 ps (means 227.0, 167.0, 133.1 ps) by the own clock report; 29.1 ps of 50 by the sign-off | met, 0.2 ps of margin at SS |
| scan | chains through every flop, hold buffers reported | nine chains, 5,127 flops; 1,587 hold buffers | nine chains, 5,835 flops; 2,000 hold buffers into scan-in pins | met |
| size | at most 40,000 synthesized (about 23,000 placed planned) | 20,157 synthesized | 22,634 synthesized, 28,308 placed (taps and fill left out) | met |
| coverage | 90% of lines and branches | 100% and 100% | 100% of 624 lines and 346 branches (`cache128-function-2`) | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 (`cache128-function-2`); survivors 4, 16, 26 and, in control, 95; 16 and 95 proved equivalent, 4 undecided after 5,758 s, 26 without proof (`runs/cache128.rst`) | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN on its power goal | SIGNOFF PASS, 29 checks in `cache128-record-2`; SIGNOFF PASS with `--release`, 30 checks (`release-1.6`, clean checkout of 1cb9cc0) | met |

### gironde_smu_lp (release 1.5, core clock 1.0 ns, power recovery on the compact outline)

Every figure is from `lp-record-2` (the record run of the layout `lp-layout-2`) and the own
checks on the same layout, unless the row names another run. The targets of the job are
against release 1.3 (`compact-record-1`).

| target | specification and job | release 1.5 | status |
|---|---|---|---|
| standard-cell power at full load (own check, TT) | at most 12.72 mW, 8% under release 1.3's 13.829 mW | 13.332 mW, 3.6% under | **not met**, listed in `signoff/pending` |
| power in the sign-off's workload, macros included | at most 70.1 mW (locked goal) | 70.766 mW (71.233 in release 1.3) | **not met**, SIGNOFF OPEN on this goal |
| idle standard-cell power | at most 13.0% of full load (the specification's 15%) | 7.2% (0.954 of 13.332 mW) | met |
| depth-only standard-cell power | at most 50% of full load | 35.6% (4.749 of 13.332 mW) | met |
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift); release 1.3 +79.0 ps | +74.2 ps func, +472.5 ps shift | met |
| hold at SS and FF, every mode | met, with the release's hold margin | +25.5 ps at SS, +10.5 ps at FF | met |
| fragments per cycle, lookups per lane and cycle | 4, 1 | 4.000, 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | met, no margin |
| SLVT share of cells | at most 25%; none in this job | 0.00% | met |
| flops behind clock gates | at least 90% | 98.50%, with 97 behind the write gate and 32 behind the read gate | met |
| operand and input isolation | no converter or multiplier input toggles without a valid operand; every data input behind an AND with its link's valid | none found; 562 of 562 data bits isolated, no AND output changing while its valid is low | met |
| static IR drop, with 3 mW a SRAM | at most 3% per rail | 1.13% on VDD (7.9 mV), 0.98% on VSS at 70.8 mW | met (estimate) |
| die area, outline, pins | at most 15,400 um2; release 1.3's outline, pins and pin order | 15,370 um2; frozen `ports`, `pins`, `pin_order`, `outline` against release 1.3's final DEF: 0 changes; 905 LEF pins equal to release 1.3's | met |
| clock insertion | mean `core_clk` insertion within 10 ps of release 1.3's at SS, TT, FF; port registers within 50 ps of the mean | 201.8, 146.4, 115.4 ps (-1.7, -2.1, -2.2); furthest port register 20.3 ps from the mean | met |
| size | at most 40,000 synthesized | 20,157 synthesized, 25,182 placed | met |
| scan | nine chains shift | nine chains, 5,127 flops | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (survivors 3, 15, 26 and, in control, 96; 26 is an isolation AND's valid stuck at 1, which no port can see) | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, the power goal open (`lp-record-2`; SIGNOFF OPEN, 29 checks, in the release runs `release-1.5` and `release-1.6`, which run it without the release bars while the goal stands open) | **not signed off** |

### gironde_smu_eco2 (release 1.4, core clock 1.0 ns, ECO 2 on the spare-cell base)

Every figure is from `eco2-record-2` (the record run of ECO 2's layout) and the own checks on
the same layout, unless the row names another run.

| target | specification | release 1.4, ECO 2 | status |
|---|---|---|---|
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +60.8 ps func | met |
| hold at SS and FF, every mode | met | +9.5 ps at FF | met |
| fragments per cycle | 4 | 4.000 | met |
| lookups per lane and cycle | 1 (rate follows LANES) | 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | met, no margin |
| SLVT share of cells | at most 25% | 0.00% | met |
| flops behind clock gates | at least 90% | 95.96% (175 spare flops counted apart) | met |
| idle standard-cell power | at most 15% of full load | 14.8% (2.060 of 13.908 mW) | met, 0.2 points of margin |
| depth-only standard-cell power | at most 50% of full load | 42.1% (5.862 of 13.908 mW) | met |
| operand isolation | no converter or multiplier input toggles without a valid operand | none found | met |
| static IR drop, with 3 mW a SRAM | at most 3% per rail | 2.67% on VDD (18.7 mV), 2.42% on VSS at 71.3 mW | met (estimate) |
| metal-only change | no cell added, removed, moved or resized; rerouted nets within the edit's list | 0, 0, 0, 0; 55 nets rerouted (at most 60); M8, M9, V7 to V9 held, M1 to M7 and V1 to V6 changed (`build/eco2/final/masks.txt`) | met; M6, M7 and V6 not held |
| outline, pins and clock tree | the base's | frozen ports, pins, pin order, outline, base layers, clock tree: 0 changes (one sink added, listed) | met |
| clock insertion | mean `core_clk` insertion within 10 ps of release 1.1's at SS, TT, FF | 202.9, 147.4, 116.6 ps (-5.1, -5.1, -4.8); furthest port register 22.8 ps from the mean (at most 50) | met |
| slack through the ECO hooks | at least 40 ps at SS | +59.7 ps (`make eco2-paths`) | met |
| equivalence | the ECO netlist proved against the patched RTL | the sign-off's `equiv` (against the patched RTL's synthesis) and `rtl` checks pass; the equivalence checker (`make eco2-equivalence`) gave no answer | met by the sign-off; own check open |
| size | at most 40,000 synthesized | 19,540 synthesized | met |
| scan | nine chains shift | nine chains, 5,128 flops | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks in the record run `eco2-record-2`; SIGNOFF PASS with `--release`, 30 checks (`release-1.4`, again in `release-1.5` and `release-1.6`) | met |

### gironde_smu_spares (release 1.4, core clock 1.0 ns, spare-cell base)

Every figure is from `spares-record-1` (the record run of the base's layout) and the own checks
on the same layout, unless the row names another run.

| target | specification | release 1.4, base | status |
|---|---|---|---|
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +67.1 ps func | met |
| hold at SS and FF, every mode | met | +9.5 ps at FF | met |
| fragments per cycle | 4 | 4.000 | met |
| lookups per lane and cycle | 1 (rate follows LANES) | 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | met, no margin |
| SLVT share of cells | at most 25% | 0.00% | met |
| flops behind clock gates | at least 90% | 95.98% (176 spare flops counted apart) | met |
| idle standard-cell power | at most 15% of full load | 14.8% (2.057 of 13.903 mW) | met, 0.2 points of margin |
| depth-only standard-cell power | at most 50% of full load | 42.1% (5.857 of 13.903 mW) | met |
| operand isolation | no converter or multiplier input toggles without a valid operand | none found | met |
| static IR drop, with 3 mW a SRAM | at most 3% per rail | 2.67% on VDD (18.7 mV), 2.42% on VSS at 71.3 mW | met (estimate) |
| outline and pins | release 1.1's outline and pins | held by the frozen check (ports, pins, pin order, outline: 0 changes) and `make spares-check-floorplan` (905 pins by shape) | met |
| clock insertion | mean `core_clk` insertion within 10 ps of release 1.1's at SS, TT, FF | 202.9, 147.4, 116.6 ps (-5.1, -5.1, -4.8); furthest port register 22.8 ps from the mean (at most 50) | met |
| slack through the ECO hooks | at least 40 ps at SS | +66.2 to +90.9 ps (`make spares-paths`) | met |
| spare pool | a cluster every 15 um along channels and strips, no cell more than 11 um from one | 99 clusters, 1,802 cells, 204.7 um2; worst cell 9.4 um from a cluster (`make spares-check-floorplan`) | met; 99 clusters against the plan's 70 to 80 |
| size | at most 40,000 synthesized | 19,621 synthesized | met |
| scan | nine chains shift | nine chains, 5,127 flops (176 spare flops in none) | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks in the record run `spares-record-1`; SIGNOFF PASS with `--release`, 30 checks (`release-1.4`, again in `release-1.5` and `release-1.6`) | met |

### gironde_smu_compact (release 1.3, core clock 1.0 ns, compact outline)

Every figure is from `compact-record-1` (the record run of the outline's layout) and the own
checks on the same layout, which the release run `release-1.3` rebuilt to the same final DEF,
unless the row names another run.

| target | specification | release 1.3 | status |
|---|---|---|---|
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +79.0 ps func, +499.4 ps shift | met |
| hold at SS and FF, every mode | met | +25.8 ps at SS, +7.7 ps at FF | met |
| fragments per cycle | 4 | 4.000 | met |
| lookups per lane and cycle | 1 (rate follows LANES) | 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | met, no margin |
| SLVT share of cells | at most 25% | 0.00% | met |
| flops behind clock gates | at least 90% | 95.98% | met |
| idle standard-cell power | at most 15% of full load | 14.7% (2.038 of 13.829 mW) | met, 0.3 points of margin |
| depth-only standard-cell power | at most 50% of full load | 41.2% (5.697 of 13.829 mW) | met |
| operand isolation | no converter or multiplier input toggles without a valid operand | none found | met |
| static IR drop, with 3 mW a SRAM | at most 3% per rail | 1.13% on VDD (7.9 mV), 0.98% on VSS at 71.2 mW | met (estimate) |
| die area | at most 15,400 um2 | 15,370 um2 (156.816 x 98.010 um box) | met |
| outline and utilization | L in a 1.6:1 box, notch 40% x 45%; 63% to 67% at the floorplan | notch 39.94% x 44.90%; 64.85% at the floorplan, 65.0% of the rows outside the halos at the end, held by `make compact-check-floorplan` | met |
| pins | release 1.1's ports on the same edges in the same order | 903 signal pins held to release 1.1's edges, order, layers and shapes (frozen `ports`, `pin_order`: 0 changes); 0.164 um on the notch's west-facing edge, all on M4 | met |
| clock insertion | port registers within 5% of the period of the mean | 203.5, 148.5, 117.6 ps at SS, TT, FF (-4.5, -4.0, -3.8 from release 1.1); furthest port register 28.1 ps from the mean (at most 50) | met |
| size | at most 40,000 synthesized | 19,599 synthesized, 24,204 placed | met |
| scan | nine chains shift | nine chains, 5,127 flops | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (survivors 3, 14 and, in control, 96) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks (`release-1.3`, again in `release-1.4` to `release-1.6`); 29 in the record run `compact-record-1` | met |

### gironde_smu_1200 (release 1.2, core clock 832 ps)

Every figure is from `g1200-record-1` (the record run of the grade's layout) and the own
checks on the same layout, which the release run `release-1.2` rebuilt to the same final DEF,
unless the row names another run.

| target | specification at 832 ps | release 1.2 | status |
|---|---|---|---|
| setup at SS, every mode | met at 1.2 GHz (func), 100 MHz (shift) | +29.2 ps func, +331.4 ps shift | met |
| hold at SS and FF, every mode | met | +26.2 ps at SS, +9.9 ps at FF | met |
| fragments per cycle | 4 | 4.000 | met |
| lookups per lane and cycle | 1 (rate follows LANES) | 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | met, no margin |
| SLVT share of cells | at most 25% | 6.20% (1,574 of 25,378) | met |
| flops behind clock gates | at least 90% | 95.98% | met |
| idle standard-cell power | at most 15% of full load | 14.1% (2.373 of 16.781 mW) | met |
| depth-only standard-cell power | at most 50% of full load | 41.9% (7.024 of 16.781 mW) | met |
| operand isolation | no converter or multiplier input toggles without a valid operand | none found | met |
| static IR drop, with 3 mW a SRAM | at most 3% per rail | 1.40% on VDD (9.8 mV), 1.30% on VSS at 80.7 mW | met (estimate) |
| outline and pins | release 1.1's outline, signal pins and M9 supply pins | held by the frozen check and `make g1200-check-floorplan` (905 pins); 52.98% utilization at the floorplan | met |
| clock insertion | mean `core_clk` insertion within 10 ps of release 1.1's at SS, TT, FF | 213.2, 156.5, 124.7 ps (+5.2, +4.0, +3.3); furthest port register 22.3 ps from the mean (at most 41.6) | met |
| size | at most 40,000 synthesized | 20,635 synthesized, 25,378 placed | met |
| scan | nine chains shift | nine chains, 5,127 flops | met |
| coverage | 90% of lines and branches | 100% and 100% | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks (`release-1.2`, again in `release-1.3` to `release-1.6`); 29 in the record run `g1200-record-1` | met |

### gironde_smu_eco1 (release 1.1, core clock 1.0 ns)

Every figure is from `release-1.1` (`make signoff` on a clean checkout of 17722c5) unless the
row names another run.

| target | specification | release 1.1 (ECO 1) | status |
|---|---|---|---|
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +73.0 ps func, +540.5 ps shift | met |
| hold at SS and FF, every mode | met | +27.6 ps at SS, +8.4 ps at FF | met |
| fragments per cycle | 4 | 4.000 | met |
| lookups per lane and cycle | 1 (rate follows LANES) | 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 (6 when lanes pair) | met, no margin |
| SLVT share of cells | at most 25% | 0.00% | met |
| flops behind clock gates | at least 90% | 95.98% | met |
| idle standard-cell power | at most 15% of full load | 13.9% (1.87 of 13.52 mW) | met |
| depth-only standard-cell power | at most 50% of full load | 41.4% (5.59 of 13.52 mW) | met |
| operand isolation | no converter or multiplier input toggles without a valid operand | none found | met |
| static IR drop | at most 3% per rail | 2.67% on VDD (18.7 mV), 2.43% on VSS | met (estimate) |
| outline and floorplan | release 1.0's | 174.096 x 108.810 um, 18,943 um2, 52.13% at the floorplan, held by the frozen check and `make eco1-check-floorplan` | met |
| signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals M2 to M7, supply pins on M9 | met |
| size | at most 40,000 synthesized | 19,599 synthesized, 23,834 placed | met |
| ECO change | no start cell moved; at most 250 cells added, removed or resized | 0 moved; 142 added, 0 removed, 0 resized | met |
| clock insertion and skew | port registers within 5% of the period or 30 ps of the mean | insertion 208.0 ps at SS, 152.5 at TT, 121.4 at FF; skew 27.4, 23.6, 23.3 ps; furthest port register 14.9 ps from the mean (15.1 by sign-off) | met |
| scan | nine chains shift | nine chains, 5,127 flops (chain 1 holds the new flop) | met |
| coverage | 90% of lines and branches | 100% and 100% (patched RTL) | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 (patched RTL) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks (again in `release-1.2` to `release-1.6`) | met |

### gironde_smu (release 1.0, core clock 1.0 ns)

Every figure is from `release-1` (`make signoff` on a clean checkout of 0953e9d).

| target | specification | release 1.0 | status |
|---|---|---|---|
| setup at SS, every mode | met at 1.0 GHz (func), 100 MHz (shift) | +75.3 ps func, +540.5 ps shift | met |
| hold at SS and FF, every mode | met | +25.3 ps at SS, +7.0 ps at FF | met |
| fragments per cycle, lookups per lane and cycle | 4, 1 | 4.000, 3.000 per cycle at LANES = 3 | met |
| hit latency, accepted to result | at most 10 cycles | 10 | met, no margin |
| SLVT share, flops behind clock gates | at most 25%, at least 90% | 0.00%, 96.00% | met |
| idle, depth-only standard-cell power | at most 15%, 50% of full load | 13.9%, 41.1% | met |
| static IR drop | at most 3% per rail | 2.67% on VDD, 2.42% on VSS | met (estimate) |
| outline and floorplan | L, 1.6:1 box, notch 40% x 45% at the north-east, fixed at RTL freeze; 52% utilization | 174.096 x 108.810 um, 52.13% at the floorplan | met |
| size | about 19,500 synthesized and 23,000 placed cells; at most 40,000 synthesized | 19,470 synthesized, 23,692 placed | met |
| clock insertion and skew | port registers within 5% of the period or 30 ps of the mean | 207.8 ps at SS, skew 27.7 ps, furthest port register 15.0 ps | met |
| scan | nine chains shift | nine chains, 5,126 flops | met |
| coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%, 100%; 27 of 30, 19 of 20 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks (again in `release-1.1` to `release-1.6`) | met |

The records in `runs/` give the paths and reasons behind these figures:
[eco3](runs/eco3.rst) (ECO 3's bench cases and the runs that failed on release 1.0's RTL, the
edit, its five layout attempts, the record runs, own checks, read-back and equivalence of all
eight, with excerpts in `runs/eco3-record-1.txt`),
[release-1.7](runs/release-1.7.rst) (the release runs of ECO 3's eight configurations, with an
excerpt in `runs/release-1.7.txt`),
[spares](runs/spares.rst) (the base's layout, its pool, hooks and clock tree, its paths and a
before-and-after table against release 1.1, with an excerpt of its record run in
`runs/spares-record-1.txt`), [eco2-trial](runs/eco2-trial.rst) (ECO 2's edit tried on the base
with the sign-off's parasitics, and the spares each cluster gave),
[eco2](runs/eco2.rst) (ECO 2's metal-only stage, its masks, the failed first record and its
fix, its sign-off against the base, with an excerpt in `runs/eco2-record-2.txt`),
[release-1.4](runs/release-1.4.rst) (the release run of all six),
[compact-trial](runs/compact-trial.rst) (the outline's trial, its routing, regions and IR, and
the decision, with a placement picture and a congestion map),
[compact](runs/compact.rst) (the outline's layout, the idle-power fix, its sign-off and a
before-and-after table against release 1.1, with an excerpt of its record run in
`runs/compact-record-1.txt`),
[release-1.3](runs/release-1.3.rst) (the release run of all four),
[g1200-trial](runs/g1200-trial.rst) (the grade's trial at 832 ps, its ranked paths and the
decision), [g1200-layout](runs/g1200-layout.rst) (the runs that shaped the grade's layout),
[g1200](runs/g1200.rst) (the grade's sign-off, own checks and read-back, with an excerpt of
its record run in `runs/g1200-record-1.txt`),
[release-1.2](runs/release-1.2.rst) (the release run of all three, with an excerpt in
`runs/release-1.2.txt`),
[eco1](runs/eco1.rst) (the ECO's sign-off, its cells and a before-and-after table, with an
excerpt of its record run in `runs/eco1-record-1.txt`),
[eco1-layout](runs/eco1-layout.rst) (how the edit is found and proved),
[final-stage-dates](runs/final-stage-dates.rst) (the release's final stage made a function of
committed inputs),
[release-1](runs/release-1.rst) (release 1.0, with an excerpt in `runs/release-1.txt`),
[eco-parasitics](runs/eco-parasitics.rst) (the release's repair round timed with wires),
[mutant-tests](runs/mutant-tests.rst) (the survivors and their tests),
[mutant-proofs](runs/mutant-proofs.rst) (the four surviving mutants proved equal to the design),
[clock-report](runs/clock-report.rst) (the clock report against the sign-off),
[handoff-readback](runs/handoff-readback.rst) (the views read back as integration would),
[synth-lanes](runs/synth-lanes.rst) (cells per unit and the choice of LANES),
[input-hold](runs/input-hold.rst) (the idle-power fix) and [checks](runs/checks.rst) (the own
checks and what each power window holds).

Open and weak points:

- ECO 3 on the power recovery misses the power goal and full-load limit as release 1.5 does,
  and its Liberty view reads back 33.1 ps (setup) and 32.8 ps (hold) pessimistic at
  `tex_rsp_vis[0]` at SS, over the read-back's 25 ps, from the port budget's reference register
  (runs/eco3.rst). The three stand in `signoff/pending`, and `make eco3-lp-signoff` fails if the
  read-back fails other than listed. ECO 3 leaves speed grade 1200 with +18.0 ps of setup at SS
  (+29.2 ps as released) and release 1.0 with +5.9 ps of hold. The edit reuses ECO 1's stage script, whose log lines read `eco1:`. No
  mutant proof was run on ECO 3's RTL.

- A tie is invisible at the ports: a lane that passes on an equal depth writes the value its
  texel holds, so GEQUAL and GREATER (like LEQUAL and LESS) give the same tiles. The bench
  cannot tell them apart, and only the equivalence proofs and the model's unit tests do.
- Mutants 3, 14, 28 and 96 of the patched RTL's draw survive (3, 14, 29 and 96 in release
  1.0's). They keep a unit clock running or a tile bank reading, which changes power only.
  Runs `mutant-proofs-1` and `eco1-mutant-proofs-1` prove each equal to the design at its
  unit's ports (depth backend or sampler), with `scan_en` at 0, registers starting at 0 and
  the macros' arrays cut to a shared free word (runs/mutant-proofs.rst). With `scan_en`
  toggled in mid-traffic, mutant 96 differs.
- Release 1.2's draw leaves mutants 3, 14 and 96, which `g1200-mutant-proofs-1` proves again
  on the grade's RTL, and mutant 30, new in this draw, which the locked testbench cannot catch:
  a positive reference with exponent 0xBF converts to 0 in lane 2. `make convert-test` (in CI)
  catches it outside the bench, and the sign-off still counts it as a survivor.
- The hit latency sits exactly on its 10-cycle limit at LANES = 3 with lanes that never pair,
  the idle power ratio has 1.1 points of margin in release 1.1 and 0.9 in release 1.2, and
  hold at FF has 8.4 ps of margin in release 1.1 (7.0 ps in release 1.0, 9.9 ps in release
  1.2).
- Release 1.2 holds 6.20% SLVT cells, so the chip's libraries and GDS merge need the kit's
  SLVT cells. At 832 ps the core and cfg clock edges no longer fall together, so the chip must
  bound the crossings that the Liberty views leave unconstrained (doc/integration.rst).
- Release 1.3's idle ratio has 0.3 points of margin (14.7%), and only after the root clock
  tree's leaves are set back from BUFx12f to BUFx6f, which the tree builder had not chosen;
  the tree also moved by up to 130 buffers with the placement seed. Hold at FF is 7.7 ps, on a
  scan path, and flat timing at the parent may take 4 to 6 ps of it. The plan's region limits
  are not all met: 70% to 73% planned in three regions and 65% to 71% at the end, where the
  outline cannot give every region its share (runs/compact-trial.rst).
- The SRAM timing, power and IR figures rest on typical-only views and are estimates.
- The Liberty views read output paths up to 20 ps worse than the block's own timing (29 ps in
  release 1.2, at `scan_out[0]`) and do not carry the block's crossing exceptions (see
  doc/integration.rst). LEF cannot draw the L, so
  the abstract's size is the box and the notch is left free of obstructions.
- The Murphi depth model runs with depths 0 and 1 and frees a slot a cycle earlier than the
  RTL (doc/models.rst).
- With the ECO's new case file, the patched cases hold 5,335 lines, and the patched model's
  tests allow 5,400 (release 1.0's cases hold 4,952 of 5,000).

## RTL freeze

The RTL was frozen at commit c8922316 (`c8922316307f4260f34efecc9577bbe53163aee9`, "Set LANES to 3 and load the filter fractions only on a hit"),
the last change that the layout and check runs called for. A later RTL change needs a
reason from a report, a review or a failing test, and its commit says which.

## Building

`make ci` is the test command; `.ci/run` calls it on a clean clone. It runs the reference
model's tests and case check, the testbench, coverage and mutants through the sign-off command,
and the flow from synthesis through global placement with the equivalence check, the early
sign-off run and the floorplan check, and the floorplan check on its own good and bad cases
(`make check-floorplan-test`). It then applies ECO 1's patches to a copy of the
sources and runs the patched model's tests and the patched bench on the patched RTL (`make
eco1-model-test eco1-bench`), the locked bench on speed grade 1200's sources at 832 ps
(`make g1200-bench`), with the converter's own test (`make convert-test`), and the compact
outline's flow through placement with its equivalence check, early sign-off run and
floorplan check (`make compact-ci-flow`, which builds release 1.0's layout and ECO 1's edit
first, since the outline's pins come from release 1.1's final DEF). Last come the pool
check's, the mask lister's and the listed-miss judge's own cases (`make check-pool-test
def-masks-test listed-miss-test`), the spare-cell base's flow through placement with its equivalence check, early sign-off run and floorplan
check with the pool (`make spares-ci-flow`), ECO 2's patched model tests and bench (`make
eco2-model-test eco2-bench`), the power recovery's bench on its sources and its flow through
placement with its equivalence check, early sign-off run and floorplan check (`make lp-bench
lp-ci-flow`), and the same for the large-cache derivative with its locked bench (`make
cache128-bench cache128-locked-bench cache128-ci-flow`, its pins held at placement to release
1.1's final DEF, whose edges and order release 1.5 keeps). Last come ECO 3's benches on the
patched sources of releases 1.0 and 1.1, speed grade 1200, ECO 2, the power recovery and the
derivative, and the derivative's locked bench with ECO 3's bench patch (`make eco3-base-bench
eco3-eco1-bench eco3-g1200-bench eco3-eco2-bench eco3-lp-bench eco3-cache128-bench
eco3-cache128-locked-bench`). The compact outline's and the spare-cell base's patched sources
are release 1.1's byte for byte, so CI does not run their ECO 3 benches again. The power
split's and the isolation check's own cases (`make power-split-test isolation-check-test`) read
release 1.3's routed layout, so `make signoff` runs them once it has rebuilt that layout, and CI
leaves them out. `.ci/run` (eight threads) took 41.6 minutes with an empty home on a clean clone of 8b8662a beside the sign-off run `signoff-eco3-2` (`ci-17`, 27 steps passed), 21.6 minutes over its 20-minute aim. It took 32.7 minutes on a clean clone of 9ec9c02 beside ECO 3's record runs (`ci-16`, 26 steps passed); the bench check of each of the ten new bench steps took 86 to 133 s there. Before them, `.ci/run` took 39.3 minutes with an empty home on a clean clone of 2a847e7 beside the release run `release-1.6` (`ci-15`, sixteen steps passed), and `make ci` 50.8 minutes on four threads beside it (`ci-14`); the derivative's own step takes about 4 minutes of it, and the rest is the earlier releases' benches and flows, which this machine runs slower than the one that measured the figures below. CI is over its 20-minute aim. `make ci` took 22.3 minutes on four cores with an empty home on a clean clone of cc75fa6 beside the release run (`ci-12`, fifteen steps passed), and 16.8 minutes on d0135f3 before `lp-ci-flow` joined (`ci-10`, fourteen steps). Earlier, `.ci/run` took
10.5 minutes on eight cores with an empty home on a clean clone of 3a7c5b1 (run `ci-9`, nine
steps passed), and `make ci` 13.5 minutes on four cores beside the release run (`ci-8`, on
6e31aa2, before `check-floorplan-test` joined).

| target | what it does |
|---|---|
| `make ci` | everything CI runs |
| `make model` | the two Murphi models and their broken variants (needs `rumur`; not in CI) |
| `make model-test` | the reference model's unit tests, and the committed cases against their generator |
| `make convert-test`, `convert-test-mutant` | the FP32 to D16 converter alone against 3,202 vectors from the reference model (under a second); the second target passes only when the harness fails on a copy with mutant 30 of speed grade 1200's draw, which the testbench cannot catch |
| `make bench`, `make function` | the testbench's twelve runs, then coverage and mutants, by the sign-off command |
| `make mutant-proofs`, `eco1-mutant-proofs` | the surviving mutants proved equal to the design, and controls that must differ, on release 1.0's or the patched RTL (Yosys and ABC; about ten minutes on six jobs; not in CI) |
| `make synth`, `floorplan`, `place` | flow stages; each saves its database and reruns only when its inputs' content changes |
| `make cts`, `global-route`, `route`, `eco`, `gds` | clock tree, routing, fill, the ECO round on the routed database, and the merged GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode |
| `make readback` | reads the views back through a parent netlist and compares them with the block (a hand-off run, not in CI) |
| `make clock-report` | insertion delay and skew at SS, TT and FF, and the port registers' distance from the mean |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make eco1-source`, `eco1-synth` | the sources with ECO 1's patches applied, in `build/eco1/src`, and their synthesis |
| `make eco1-model-test`, `eco1-bench`, `eco1-function` | the patched model's tests and cases; the patched bench, coverage and mutants on the patched RTL |
| `make eco1` | ECO 1's layout edit on the released final database, routed, repaired and streamed to GDS in `build/eco1/final` |
| `make eco1-equivalence` | the ECO's final netlist proved equal to the patched RTL |
| `make eco1-views`, `eco1-readback`, `eco1-clock-report`, `eco1-checks`, `eco1-check-floorplan` | the release's views, read-back, clock report and own checks, on the ECO layout |
| `make g1200-source`, `g1200-synth` | speed grade 1200's sources (ECO 1's patches, then the grade's own, none so far) in `build/g1200/src`, and their synthesis at 832 ps |
| `make g1200-trial` | the grade's trial: release 1.1's sources through the release's synthesis and placement at 832 ps, with ranked endpoints, SLVT share, IR estimates and power ratios |
| `make g1200` | the grade's layout from synthesis to GDS in `build/g1200/final`, through the release's stages with the grade's scripts (`grades/1200/flow`) and constraints (`grades/1200/constraints`) |
| `make g1200-ir-plan` | IR estimate of the grade's grid at the planned 80.5 mW, on its floorplan and placement |
| `make g1200-bench`, `g1200-function`, `g1200-mutant-proofs` | the locked bench at 832 ps on the grade's sources; coverage and mutants; the survivors' proofs |
| `make g1200-equivalence` | the grade's final netlist proved equal to its RTL |
| `make g1200-views`, `g1200-readback`, `g1200-clock-report`, `g1200-checks`, `g1200-check-floorplan` | views, read-back, clock report (held to release 1.1's insertion), own checks and floorplan check (held to release 1.1's pins) on the grade's layout |
| `make compact-trial` | the compact outline's trial: synthesis, floorplan, grid, pins, placement, clock tree and global route in `build/compact-trial`, with ranked endpoints, port paths, port registers, overflow, the region table, IR estimates, a short detailed route counted by window, a placement picture and a congestion map |
| `make compact` | the compact outline's layout from synthesis to GDS in `build/compact/final`, through the release's stages with the outline's scripts (`compact/flow`), on eight threads |
| `make compact-regions`, `compact-port-paths` | the region table at placement against the plan's limits (reported); the tightest port paths of the outline and of release 1.1, extracted at SS |
| `make compact-bench`, `compact-equivalence`, `compact-ci-flow` | the locked bench on the outline's sources; its final netlist proved equal to them; its flow through placement as CI runs it |
| `make compact-views`, `compact-readback`, `compact-clock-report`, `compact-checks`, `compact-check-floorplan` | views, read-back, clock report (within 10 ps of release 1.1's insertion), own checks and floorplan check (outline, band, halos, pins held to release 1.1's edges and order) on the outline's layout |
| `make check-floorplan-test` | the floorplan check on its own good and bad cases (`tests/cases/floorplan/`) |
| `make listed-miss-test` | the judge of a listed own check (`scripts/listed_miss.py`) on its own cases (`tests/cases/listed_miss/`) |
| `make spares` | the spare-cell base from synthesis to GDS in `build/spares/final`, through the release's stages with the base's scripts (`spares/flow`): ECO hooks before placement, the spare pool after the scan stitch, on eight threads |
| `make spares-bench`, `spares-equivalence`, `spares-ci-flow`, `spares-paths` | the locked bench on the base's sources; its final netlist proved equal to them; its flow through placement as CI runs it; worst slack through the hooks, pass bits, register read-back and load logic on the sign-off's parasitics |
| `make spares-views`, `spares-readback`, `spares-clock-report`, `spares-checks`, `spares-check-floorplan` | views, read-back, clock report (within 10 ps of release 1.1's insertion, spares counted apart), own checks and floorplan check (pins held to release 1.1's, the pool's clusters, mix and distance) on the base |
| `make eco2` | ECO 2 on the base's final database in metal only (`build/eco2/final`), one stage on four threads: edit by query from spares, the other wires held, masks listed |
| `make eco2-source`, `eco2-model-test`, `eco2-bench`, `eco2-function`, `eco2-synth`, `eco2-equivalence`, `eco2-paths` | ECO 2's patched copy of the sources, its model tests, bench, bench with coverage and mutants, synthesis, the equivalence check of the ECO netlist, and its edited paths' slack |
| `make eco2-views`, `eco2-readback`, `eco2-clock-report`, `eco2-checks`, `eco2-check-floorplan` | the same views and checks on ECO 2's layout, with its unused spares counted apart |
| `make check-pool-test`, `def-masks-test`, `doc/spare_pool.rst`, `runs/layout-spares-pool.png` | the pool check's and the mask lister's own cases; the spare pool's map; the base's picture with the clusters marked |
| `make power-split`, `power-split-all`, `power-split-test` | standard-cell power of a routed layout (`POWER_SPLIT_LAYOUT`) by kind of cell in the power check's three runs; the same for releases 1.1, 1.3 and the spare base; the split on its bad cases (`tests/cases/power_split/`) |
| `make lp` | the power recovery from synthesis to GDS in `build/lp/final`: the power patch (`lp/rtl.patch`) on ECO 1's sources, the compact outline's stages and scripts with its own (`lp/flow`: gate merging, off; the tree's clusters; downsizing after routing), on eight threads |
| `make lp-source`, `lp-bench`, `lp-record`, `lp-ci-flow` | the patched sources in `build/lp/src`; the locked bench on them; the record run; the flow through placement as CI runs it |
| `make lp-views`, `lp-readback`, `lp-clock-report`, `lp-checks`, `lp-power`, `lp-check-floorplan`, `lp-port-paths` | views, read-back, clock report (within 10 ps of release 1.3's insertion), own checks (power held to 13.0% idle and 12.72 mW at full load, input isolation, the strobe gates' flops), floorplan check (release 1.3's outline and pins) and the valid and data inputs' port paths beside release 1.3's |
| `make lp-equivalence-release`, `isolation-check-test` | the patched RTL's synthesis against release 1.1's sources (open on the register port's input flops, which hold 0 while idle); the isolation, gating and floorplan walks on their bad cases (`tests/cases/input_isolation/`) |
| `make cache128-source`, `cache128-trial` | the derivative's sources (the cache patch `cache128/rtl.patch` and bench patch `cache128/bench.patch` on the power recovery's) in `build/cache128/src`; its trial through global route with the compare register's and the cache macros' paths, port registers, overflow, region table and picture |
| `make cache128` | the large-cache derivative from synthesis to GDS in `build/cache128/final`: the power recovery's stages and scripts with its own laid over them (`cache128/flow`: the derived L, twelve macros in facing pairs, the tree without the root leaves' resize), on eight threads |
| `make cache128-bench`, `cache128-locked-bench`, `cache128-function`, `cache128-bench-release15`, `cache128-mutant-proofs` | the patched bench on the derivative's sources; the locked bench on them unchanged; bench, coverage and mutants; the patched bench on release 1.5's sources (fails by design on the sweep and blocks 8 apart, and prints release 1.5's sweep figure); the survivors' proofs |
| `make cache128-record`, `cache128-ci-flow`, `cache128-early` | the record run; the flow through placement as CI runs it; the early sign-off run at placement |
| `make cache128-views`, `cache128-readback`, `cache128-clock-report`, `cache128-checks`, `cache128-check-floorplan` | views, read-back, clock report (port registers within 30 ps of the mean), own checks and floorplan check (outline, 50% to 54%, twelve macros at their planned pairs, pins held to release 1.5's edges and order) on the derivative's layout |
| `make eco3-CONFIG-source`, `eco3-CONFIG-synth`, `eco3-CONFIG-bench` | ECO 3's patches on a configuration's own sources (CONFIG is `base` for release 1.0, or `eco1`, `g1200`, `compact`, `spares`, `eco2`, `lp`, `cache128`) in its build folder's `eco3/src`; their synthesis with the configuration's own; the patched bench on them |
| `make eco3-CONFIG` | ECO 3's layout edit on the configuration's final database, in its own make call: the edit found by `scripts/eco3_netlist.py`, applied, placed, routed and repaired by ECO 1's stage script on four threads, streamed to GDS in `eco3/final` |
| `make eco3-CONFIG-equivalence` | the ECO layout's netlist proved equal to its patched RTL |
| `make eco3-CONFIG-views`, `-readback`, `-clock-report`, `-checks`, `-check-floorplan` | the configuration's own views, read-back, clock report, own checks and floorplan check, on its ECO 3 layout |
| `make eco3-CONFIG-record`, `eco3-CONFIG-signoff`, `signoff-eco3` | the record run; the sign-off with the release bars, the clock report, own checks and floorplan check of one configuration (for the power recovery and the derivative also the read-back, which may fail only exactly as `signoff/pending` lists it, and for the derivative its locked bench); all eight in turn |
| `make eco3-cache128-locked-bench`, `runs/layout-eco3.png`, `runs/layout-cache128-eco3.png` | release 1.5's bench with ECO 3's bench patch on the derivative's ECO 3 sources; the placement pictures with the new cells marked |
| `make signoff`, `make release` | rebuild release 1.0, ECO 1, speed grade 1200, the compact outline, the spare-cell base, ECO 2, the power recovery and the large-cache derivative to GDS and run the whole sign-off of each with the release bars, with the clock report and the own checks of each, then `signoff-eco3`; the power recovery and ECO 3 on it run without the release bars while `signoff/pending` lists one of their items, and an own check of either may fail only where `signoff/pending` lists it under `NAME/CHECK` (the full-load limit is a check of its own, `check-power-full-load`) |
| `make record`, `make eco1-record`, `make g1200-record`, `make compact-record`, `make spares-record`, `make eco2-record`, `make lp-record`, `make cache128-record` | a sign-off run of one configuration that writes its rows of `runs/signoff.csv`, which release runs compare with |

The sign-off is the installed `signoff` command, configured in `signoff/gironde_smu.toml`,
for ECO 1 `signoff/gironde_smu_eco1.toml`, for speed grade 1200
`signoff/gironde_smu_1200.toml`, for the compact outline `signoff/gironde_smu_compact.toml`, and for
release 1.4's base and ECO 2 `signoff/gironde_smu_spares.toml` and `signoff/gironde_smu_eco2.toml`, and
for release 1.5 `signoff/gironde_smu_lp.toml`, for release 1.6
`signoff/gironde_smu_cache128.toml`, and for release 1.7 `signoff/gironde_smu_eco3.toml` and
`signoff/gironde_smu_CONFIG_eco3.toml`; only `SIGNOFF PASS` signs the block off, and
release 1.5 and ECO 3 on it have SIGNOFF OPEN on their power goal (see above). The flow also needs Verilator, OpenROAD, KLayout, Python 3
and the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step. `build/` may be a link to a cache folder.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the protocol models, integration notes |
| `rtl/` | the RTL of release 1.0, one module per file; `macros/` behavioural models of the two SRAMs |
| `eco/eco1/` | ECO 1's patches to the RTL, bench, model and cases, and its design description |
| `eco/eco3/` | ECO 3's RTL and bench patches, the design description of each configuration's patched sources, the supply rules for ECO 2's start database and the picture script |
| `grades/1200/` | speed grade 1200's constraints (its clocks), layout scripts laid over the release's, and design description |
| `compact/` | the compact outline's layout scripts laid over the release's, its region table and its design description |
| `spares/` | the spare-cell base's layout scripts laid over the release's (with ECO 2's stages), the pool's cell mix and coverage, and its design description |
| `lp/` | the power recovery's RTL patch, its layout scripts laid over the compact outline's, and its design description |
| `cache128/` | the large-cache derivative's RTL and bench patches, its layout scripts laid over the power recovery's, its region table, and its design descriptions (the derivative, the locked bench on it, the patched bench on release 1.5's sources) |
| `tb/` | the self-checking testbench; `tests/cases/` its generated cases |
| `model/` | the Python reference model, its case generator and the two Murphi models |
| `constraints/` | SDC by clock and interface, for `func` and `shift` |
| `flow/`, `scripts/`, `mk/` | the layout's scripts, the project's own checks and their make targets |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer: command lines, synthesis script, versions |
