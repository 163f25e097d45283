# Thetford-ECR

Thetford-ECR is the erasure-coding receive unit of a 400G storage-offload NIC, in ASAP7 at 1.0 GHz. Four 128-bit AXI4-Stream ingress ports deliver data shards. A center spine steers each beat to the partition that owns its parity line, and six identical hardened partitions multiply the beat by four Reed-Solomon coefficients in GF(2^8) and accumulate the products into parity lines held in eight 128x64 SRAMs each. Finished stripes drain in order on a 256-bit egress port. An AHB-Lite slave holds configuration and status, and an IEEE 1149.1 TAP runs March C- on all 48 SRAMs.

![Routed top level of release 1.0](runs/ecr_top_route.png)

The routed top of release 1.0 (`ecr_top`, clean rebuild of `883ead6`), six partitions around the spine.

## Targets and measured figures

Release 1.1 adds the stripe abort as an ECO on release 1.0's routed top, release 1.2 runs release 1.1's function at 1.2 GHz in a layout of its own, and release 1.3 lays the 1.2 GHz grade out again with spare cells and corrects its ID and IDCODE in metal only. Each column comes from one run, signed off with `--record` (`runs/signoff.csv`), unless the last column names another:

- final: the clean rebuild of `883ead6` (`runs/top_closure.rst`)
- E24: the ECO level's layout, built from `a686f7a` (`runs/abort_eco.rst`)
- T11: the grade's layout, clean rebuild of `6cca990` (`runs/fast_grade.rst`, `runs/abort_phase.rst`); the earlier clean rebuilds of `5fb0a9d` and `aff9fb2` gave the same DEFs and layout figures
- S4 and M4: release 1.3's base layers and its metal fix, built from `06e87d3` (`runs/spare_base.rst`, `runs/metal_fix.rst`); release 1.3 is `ecr_top_metal` with six copies of `ecr_partition_spare`

"As 1.0" marks release 1.0's partition, which release 1.1 keeps. Figures that rest on the SRAM's typical-only view (power, drop, paths through the SRAMs) are estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Check (1.0; 1.1; 1.2; 1.3) |
|---|---|---|---|---|---|---|
| Clock, all four modes, SS and FF | 1.0 GHz, 3% setup uncertainty (1.0, 1.1); 1.2 GHz, 25 ps (1.2); 5% OCV, hold at FF too | partition: setup +160.8 ps, hold +13.7 ps; top: every mode passes, hold +11.9 ps; AHB port paths +286.6 ps (inputs) and +608.2 ps (outputs) at SS | partition as 1.0; top: every mode passes (84 of 84 items), hold +7.0 ps; AHB port paths not measured | partition: setup +38.6 ps, hold +14.4 ps; top: every mode passes, hold +14.9 ps with the views' margin; AHB port paths not measured | partition: setup +24.5 ps, hold +13.6 ps; top: every mode passes, hold +3.9 ps (shift and capture, FF); AHB port paths not measured | sign-off |
| Flat timing across both levels | every mode at SS and FF, setup by path group | 8 of 8 sessions pass, worst hold +11.9 ps (shift and capture, FF); setup at SS worst +25.8 ps (`egr_tready`, mission modes) | 8 of 8 pass, worst hold +7.2 ps at FF; setup at SS (func) worst +12.8 ps (top registers), AHB in +323.5 ps | 8 of 8 pass, hold +14.9 ps at FF in every mode; setup at SS by group: top registers +27.6 ps, partition +38.3, top to partition +164.6, partition to top +88.3, partition to partition +178.1, ingress in +52.8, ingress out +134.5, egress in +11.3, egress out +50.1; the spine's lockup latches borrow up to 208.7 ps in func and MBIST and keep +183.6 ps | 8 of 8 pass, hold at FF +8.8 ps (func, MBIST) and +4.5 ps (shift, capture); setup at SS by group: top registers +24.3 ps, partition +24.2, top to partition +150.5, partition to top +139.0, partition to partition +260.5, ingress in +36.6, ingress out +139.2, egress in +22.3, egress out +65.0 | flat check; for 1.0 `flat_timing` (port budgets as sign-off places them) |
| Ingress throughput, even-spread order | at least 64 B/cycle | 64.000 (bench); 64.000 over 640 stripes | 64.000 (bench) | 64.000 (bench, at 0.8333 ns) | 64.000 (bench, at 0.8333 ns) | bench, `drain_rate`; bench; bench |
| Ingress throughput, random order | reported | 61.8 B/cycle | 61.8 B/cycle | 61.8 B/cycle | 61.8 B/cycle | `drain_guard`; bench; bench |
| Latency, acceptance to parity write | at most 8 cycles | 5, 6 and 7 cycles by partition distance | 5, 6 and 7 cycles | 6, 7 and 8 cycles (`u_part2`/`u_part3`, `u_part1`/`u_part4`, `u_part0`/`u_part5`), every port alike | 6, 7 and 8 cycles, as 1.2 | `spine_stage`; latency check of the clean rebuild of `aff9fb2`, for 1.1 and 1.2 |
| Size, as placed | about 168,000 cells and 48 SRAMs (1.0); cells within the ceilings (1.2) | 175,501 cells (6 x 20,001 in the partitions, 55,495 at the top) and 48 SRAMs | top: 4,235 cells added, 2,347 removed; partitions as 1.0; total not measured | top 38,864 logic cells (ceiling 54,000 at 1.5 times the 36,000 of the limits), partition 14,147; 182,817 cells placed (60,453 at the top, 6 x 20,394) and 48 SRAMs | top 39,162 logic cells, partition 14,147; 62,121 cells placed at the top (714 of them spares) and 6 x 20,182 (196 spares), and 48 SRAMs | sign-off; `frozen`; `size` |
| Partition outline and starting utilization | 53%, at most 7,902 um2 | 7,901.6 um2; 53.0% at the floorplan, 61.8% routed | as 1.0 | 7,901.6 um2; 53.0% at the floorplan, 62.3% routed (sign-off's count; 61.5% in the placed-design check) | 7,901.6 um2; 53.0% at the floorplan, 62.2% routed (61.4% in the placed-design check, spares counted) | sign-off |
| Top outline | at most 78,592 um2 (614 x 128 um) | 78,577.2 um2 | 78,577.2 um2 | 78,577.2 um2 | 78,577.2 um2 | sign-off |
| Channels between partitions | 12 um or less | 8 um | not measured (release 1.0's floorplan; check passes) | 8 um | 8 um | placed-design check |
| SLVT share | at most 25% of cells | 0% at both levels | partition as 1.0; top not measured (check passes) | 0% at both levels (RVT and LVT only) | 0% at both levels | placed-design check |
| Static IR drop, VDD / VSS | 3% at 1.25 x workload; for 1.2 also shares of 0.52% (partition) and 1.88% (top) at the workload | 1.92% / 2.43% at 1.25 times (partition 0.42% / 0.42%, top 1.11% / 1.53% at the workload); estimates, SRAM at 3 mW | partition as 1.0; top 1.12% / 1.53%; 1.918% / 2.427% at 1.25 times; estimates | partition 0.351% / 0.252%, top 1.335% / 1.834%; 2.108% / 2.607% at 1.25 times; estimates, SRAMs at 3.6 mW | partition 0.375% / 0.347%, top 1.330% / 1.829%; 2.131% / 2.720% at 1.25 times; estimates, SRAMs at 3.6 mW | sign-off `ir`, drop sum |
| Power (TT, workload) | reported | 252.7 mW at the top, 38.8 mW a partition (estimates) | 253.0 mW at the top (estimate), partition as 1.0 | 304.3 mW at the top, 46.6 mW a partition (estimates) | 303.9 mW at the top, 46.4 mW a partition (estimates) | sign-off |
| Clock-pin slew | 60 ps at TT (sign-off); 90 ps at every tree pin at SS (constraints) | top 30.8 ps, partition 28.5 ps at TT; 87.0 ps or less at SS | top 31.8 ps at TT, partition as 1.0; 87.0 ps or less at SS | top 29.1 ps, partition 27.7 ps at TT; 87.1 ps or less at SS | top 30.0 ps, partition 28.6 ps at TT; 86.9 ps or less at SS | sign-off, clock-slew check |
| Scan chains | 8 a partition, top balanced within 5% | 8 x 285 flops; top 12 chains of 1,942 to 1,943 (0.1%) | partition as 1.0; top 12 chains of 1,942 to 1,987, with 134 new flops on chains 8 to 10 | 8 x 285 flops; top 12 chains of 2,080 to 2,082 (0.1%) | 8 x 286 to 287 flops; top 12 chains of 2,092 to 2,097 (0.2%), spare flops included | placed-design check |
| Scan hops inside a partition | 40 um or less | 33.5 um | as 1.0 | 33.0 um | 33.9 um | placed-design check |
| Lockup latch on every partition and domain hop | every hop | 49: 48 between partitions and spine, 1 core to fabric | not measured (the ECO keeps release 1.0's latches) | not measured | not measured | scan shift simulation |
| Scan shift, MBIST, four-state reset on the final netlists | every chain; MBIST passes clean and flags a defect (1.2: clean, one defect, a pair, all 48, at 1.2 GHz) | pass on 8 and 12 chains; MBIST clean, macro 29 read back alone, macros 12 and 41 exact map, all 48 flagged; reset passes | pass on the top's 12 chains; MBIST clean, one defect, a pair, all 48; reset of the 1.1 RTL | pass on 8 and 12 chains; MBIST at 1.2 GHz clean, macro 29, macros 12 and 41, all 48; reset of the grade's RTL | pass on 8 and 12 chains; MBIST at 1.2 GHz clean, macro 29, macros 12 and 41, all 48, reading IDCODE 0x2EC7_0001; reset of release 1.3's RTL | netlist checks |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | pass | pass at both levels | pass at both levels | sign-off |
| Tests | coverage and mutants over the bars | top: 98.7% lines, 94.8% branches, mutants 100% and 85% (control); partition: 100%, 98.0%, 96.7% and 100% | bench 17 of 17, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 93.3% and 85.0% (control); the same with the corrected abort timing of the bench | top at 0.8333 ns: bench 17 of 17, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 90.0% and 85.0% (control); partition: 100%, 98.0%, 96.7% and 100% | top at 0.8333 ns: bench 17 of 17 with `test=abort_ports`, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 100% and 90.0% (control); partition: 100%, 98.0%, 96.7% and 100% | sign-off; E24 and clean rebuild of `6cca990`; clean rebuild of `6cca990` |
| Partition views against flat timing, hold at the pins | for 1.2, not optimistic at any pin | within 8 ps at FF | as 1.0 | view minus flat at most +2.0 ps (FF) and +2.5 ps (SS) without the views' margin, at most -1.0 ps with it | not measured (views written as the grade's) | views and flat netlists in one timer |
| Spare cells | about 1% of placed cells, a cluster within about 20 um of every logic cell | none | none | none | 14 clusters (196 cells) a partition, 51 (714) at the top; worst reach 18.5 um, worst drift 0.65 um | placed-design check |
| Metal-only change | no cell added, removed, resized or moved; held masks unchanged | n/a | n/a | n/a | 0 cells changed, 16 nets rerouted, M7 to M9 and V6 to V9 held; ID and IDCODE proved equal to the patched RTL | sign-off `frozen`, `goals`, `equiv` |
| ID and IDCODE | a value of the release's own | 0x0EC7_0100, 0x1EC7_0001 | the same | the same | 0x0EC7_0130, 0x2EC7_0001 | bench, MBIST netlist check |

The top's sign-off reads 0 ps of setup in every release, because the spine segments' lockup latches borrow time. The flat check gives the real margins.

## State of the releases

Release 1.0 is signed off. One `make signoff` from a clean checkout of commit `883ead6` gave `SIGNOFF PASS` at `ecr_partition` and `ecr_top`, every one of the project's own checks passed, and `signoff run --release` passes at both levels.

Release 1.1 is signed off. Its layout E24, built from commit `a686f7a`, gives `SIGNOFF PASS` at `ecr_top_abort` with `--record` (30 checks) and `--release` (31 checks) and passes every one of the project's own checks. A clean rebuild of `a686f7a` reproduced all three levels bit for bit. Its testbench now takes an abort's cycle from the clocks as simulated (`runs/abort_phase.rst`); at 1.0 ns every run is the earlier one cycle for cycle, and the clean rebuild of `6cca990` gave `SIGNOFF PASS` at `ecr_top_abort` with the same figures.

Release 1.2 is signed off, from commit `6cca990`. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit rebuilt all five levels, each DEF identical to the build folder's (layout T11), and gave `SIGNOFF PASS` at `ecr_partition`, `ecr_top`, `ecr_top_abort`, `ecr_partition_fast` and `ecr_top_fast`; every one of the project's own checks passed on all three releases in the same run. On that rebuild `signoff run --release` passes at `ecr_partition_fast` (29 checks) and `ecr_top_fast` (30 checks), and `make handoff` builds the grade's views. CI (`.ci/run`, with an empty HOME) passed on `6cca990` in 1,164 s. Later commits change records and documents only.

Release 1.3 is built from `06e87d3` (layouts S4 and M4). In this build `ecr_partition_spare` passes its 28 checks and `ecr_top_spare` and `ecr_top_metal` their 29 each, all but the record, and every one of the project's own checks passes on both new top levels (`make spare-checks`, `make metal-checks`). One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `61c54b3`, which changes only the order of the sign-off chains after `06e87d3`, rebuilt all eight levels with every DEF identical to this build's. When these notes were written it had given `SIGNOFF PASS` at `ecr_partition`, `ecr_partition_fast`, `ecr_partition_spare` (28 checks each), `ecr_top`, `ecr_top_fast` and `ecr_top_spare` (29 each) and `ecr_top_abort` (30), while `ecr_top_metal` was still being signed off and the own checks of that run had not started. Its last verdict, its own checks and its wall time are therefore not recorded, and release 1.3 is not yet signed off from a clean run. The rows of `runs/signoff.csv` for `ecr_partition_spare` and `ecr_top_spare` come from that run; `ecr_top_metal` has no row yet. A first clean run with five tops signed off at once ran out of memory and was stopped. CI (`.ci/run`, empty HOME) passed on `61c54b3` in 1,454 s, beside the clean run.

Closed: releases 1.0, 1.1 and 1.2, each signed off from a clean rebuild as above. Open: release 1.3's sign-off from a clean run. It needs one `make signoff SIGNOFF_FLAGS=--record` that passes at all eight levels and every own check, with its wall time recorded and the `ecr_top_metal` row of `runs/signoff.csv` committed. The release 1.3 column's figures come from this build's sign-off and own checks of `06e87d3`'s layouts (S4, M4), whose DEFs the clean rebuild of `61c54b3` reproduced bit for bit.

Nothing stands in `signoff/pending`.

What each release changed and why, and its known weaknesses, are in [doc/release_notes.rst](doc/release_notes.rst). The run table is [runs/README.rst](runs/README.rst), with the run records beside it.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD (which also extracts the 1.2 GHz grade's views), Yosys, Verilator and the ASAP7 platform in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench checks at both levels and of release 1.1, the partition's flow through placement, equivalence of that netlist with the RTL, the placed-design check and its cases, and the early sign-off run at both levels |
| `make` | every level from RTL to routed database and GDS, with the partition's views |
| `make signoff` | every level rebuilt and signed off (the partitions side by side, then each top after its partition, at most three at a time; `SIGNOFF_JOBS` shares the cores), then the project's own checks on the final layouts of all four releases and of release 1.3's base layers: scan shift, four-state reset and MBIST on the netlists, ingress-to-SRAM latency on the RTL, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check |
| `make eco-src`, `make gds-abort` | release 1.1's sources (release 1.0's with `eco/*.patch` applied, in `build/eco/src`), and the ECO level from the released top's routed database |
| `make bench-abort`, `make signoff-abort`, `make abort-checks` | release 1.1's bench, its sign-off, and the project's own checks on its layout |
| `make fast-src`, `make gds-partition-fast`, `make gds-top-fast` | the 1.2 GHz grade's sources (release 1.1's with `eco/fast/rtl.patch`, in `build/fast/src`) and its two levels |
| `make signoff-partition-fast`, `make signoff-top-fast`, `make fast-checks` | the grade's sign-off and the project's own checks on its layouts |
| `make gds-partition-spare`, `make gds-top-spare`, `make spare-checks` | release 1.3's base layers, the grade laid out again with spare cells, and the project's own checks on them |
| `make metal-src`, `make gds-top-metal`, `make signoff-top-metal`, `make metal-checks` | release 1.3's sources (the grade's with `eco/metal/*.patch`, in `build/metal/src`), its metal fix on the base's routed layout (cones in `eco/metal/cones.txt`), its sign-off and own checks |
| `make placed-cases` | the placed-design check on the cases that it must pass and those it must fail |
| `make drop-map` | a picture of both rails' drop from a sign-off run (`DROP_MAP_RUN`) |
| `make frozen-exceptions` | the frozen check's exceptions from both routed layouts (`signoff/ecr_top_abort.frozen.toml`) |
| `make handoff` | the hand-off views of every level of the four releases, in `build/handoff` |
| `make model` | the protocol models (outside CI) |

`.ci/run` installs what CI uses and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | testbenches, reference model, SRAM model |
| `designs/` | design descriptions for the sign-off command |
| `flow/` | settings by stage (`*.mk`), stage scripts (`scripts/`) and constraints by mode (`sdc/`) |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks and their scripts |
| `tools/` | the tool layer: command lines, the synthesis script and the layout tool's settings |
| `models/` | protocol models |
| `doc/` | plan, interface, integration notes, release notes (`release_notes.rst`), test access, design review, models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks must reject |
| `eco/` | release 1.1's patches to the RTL and the testbench, in `eco/fast/` the 1.2 GHz grade's timing patch, and in `eco/metal/` release 1.3's patches and the cone list of its metal fix |
