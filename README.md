# Thetford-ECR

Thetford-ECR is the erasure-coding receive unit of a 400G storage-offload NIC, in ASAP7 at 1.0 GHz. Four 128-bit AXI4-Stream ingress ports deliver data shards. A center spine steers each beat to the partition that owns its parity line, and six identical hardened partitions multiply the beat by four Reed-Solomon coefficients in GF(2^8) and accumulate the products into parity lines held in eight 128x64 SRAMs each. Finished stripes drain in order on a 256-bit egress port. An AHB-Lite slave holds configuration and status, and an IEEE 1149.1 TAP runs March C- on all 48 SRAMs.

![Routed top level of release 1.0](runs/ecr_top_route.png)

The routed top of release 1.0 (`ecr_top`, R2, laid out again with the stale-beat change and the scan outputs' hold repair, `runs/scan_out_hold.rst`), six partitions around the spine.

## Targets and measured figures

Release 1.1 adds the stripe abort as an ECO on release 1.0's routed top, release 1.2 runs release 1.1's function at 1.2 GHz in a layout of its own, and release 1.3 lays the 1.2 GHz grade out again with spare cells and corrects its ID and IDCODE in metal only. Each column comes from one run, signed off with `--record` (`runs/signoff.csv`), unless the last column names another:

- R2 and E26: release 1.0's top laid out again with the stale-beat change and the scan outputs' hold repair, and release 1.1's ECO rerun on it (`runs/scan_out_hold.rst`, `runs/release_copy.rst`, `runs/abort_eco.rst`); release 1.0's partition is that of the clean rebuild of `883ead6` (`runs/top_closure.rst`), rebuilt from the same inputs
- T12: the grade's top laid out again with the scan outputs' hold repair (`runs/scan_out_hold.rst`; the flow and its earlier layout T11 in `runs/fast_grade.rst`); the grade's partition is T11's, rebuilt from the same inputs
- S5 and M5: release 1.3's base layers laid out again with the scan outputs' hold repair and its metal fix on them (`runs/scan_out_hold.rst`; the flow in `runs/spare_base.rst` and `runs/metal_fix.rst`); the spare partition is S4's, rebuilt from the same inputs; release 1.3 is `ecr_top_metal` with six copies of `ecr_partition_spare`

R2 and E26 come from the build folder of `1d6a490`, signed off level by level with `--record`. T12, S5 and M5 and the grade's and spare partitions were rebuilt from the same inputs (the DEFs hash as before) and signed off again with `--record` at `662a488`, with the views' margin given by clock pair (`runs/view_margin.rst`).

"As 1.0" marks release 1.0's partition, which release 1.1 keeps. Figures that rest on the SRAM's typical-only view (power, drop, paths through the SRAMs) are estimates.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Check (1.0; 1.1; 1.2; 1.3) |
|---|---|---|---|---|---|---|
| Clock, all four modes, SS and FF | 1.0 GHz, 3% setup uncertainty (1.0, 1.1); 1.2 GHz, 25 ps (1.2); 5% OCV, hold at FF too | partition: setup +160.8 ps, hold +13.7 ps; top: every mode passes, hold +10.8 ps at FF; AHB port paths +315.7 ps (inputs) and +561.3 ps (outputs) at SS in the flat check | partition as 1.0; top: every mode passes (84 of 84 items), hold +7.3 ps at FF; AHB port paths +331.5 ps (inputs) and +578.3 ps (outputs) at SS in the flat check | partition: setup +38.6 ps, hold +14.4 ps; top: every mode passes (84 of 84 items, with the views' margin given by clock pair), hold +11.8 ps at FF; AHB port paths not measured | partition: setup +24.5 ps, hold +13.6 ps; top: every mode passes (84 of 84 items, with the views' margin given by clock pair), hold +5.0 ps at FF; AHB port paths not measured | sign-off |
| Flat timing across both levels | every mode at SS and FF, setup by path group | 8 of 8 sessions pass, hold +10.6 ps at FF in every mode; setup at SS worst +7.4 ps (`egr_tready`, mission modes), top registers +14.9 ps | 8 of 8 pass, hold +7.7 ps at FF in every mode; setup at SS worst +21.8 ps (top registers), egress in +44.5 ps | 8 of 8 pass, hold +14.3 ps at FF in every mode; setup at SS by group: top registers +40.0 ps, partition +38.3, top to partition +146.2, partition to top +96.8, partition to partition +254.2, ingress in +35.9, ingress out +125.9, egress in +37.1, egress out +55.5; the spine's lockup latches borrow up to 208.3 ps in func and MBIST and keep +177.9 ps | 8 of 8 pass, hold at FF +11.0 ps (func, MBIST) and +7.9 ps (shift, capture); setup at SS by group: top registers +24.8 ps, partition +24.2, top to partition +160.0, partition to top +78.6, partition to partition +215.4, ingress in +46.3, ingress out +151.7, egress in +19.2, egress out +72.5 | flat check; for 1.0 `flat_timing` (port budgets as sign-off places them) |
| Ingress throughput, even-spread order | at least 64 B/cycle | 64.000 (bench); 64.000 over 640 stripes | 64.000 (bench) | 64.000 (bench, at 0.8333 ns) | 64.000 (bench, at 0.8333 ns) | bench, `drain_rate`; bench; bench |
| Ingress throughput, random order | reported | 61.8 B/cycle | 61.8 B/cycle | 61.8 B/cycle | 61.8 B/cycle | `drain_guard`; bench; bench |
| Latency, acceptance to parity write | at most 8 cycles | 5, 6 and 7 cycles by partition distance | 5, 6 and 7 cycles | 6, 7 and 8 cycles (`u_part2`/`u_part3`, `u_part1`/`u_part4`, `u_part0`/`u_part5`), every port alike | 6, 7 and 8 cycles, as 1.2 | `spine_stage`; latency check on each release's RTL (24 checks, build of `1d6a490`) |
| Size, as placed | about 168,000 cells and 48 SRAMs (1.0); cells within the ceilings (1.2) | 174,235 cells (6 x 20,001 in the partitions, 54,229 at the top) and 48 SRAMs | top: 3,801 cells added, 2,061 removed, 55,969 placed; partitions as 1.0 | top 38,864 logic cells (ceiling 54,000 at 1.5 times the 36,000 of the limits), partition 14,147; 182,778 cells placed (60,414 at the top, 6 x 20,394) and 48 SRAMs | top 39,162 logic cells, partition 14,147; 62,381 cells placed at the top (714 of them spares) and 6 x 20,182 (196 spares), and 48 SRAMs | sign-off; `frozen`; `size` |
| Partition outline and starting utilization | 53%, at most 7,902 um2 | 7,901.6 um2; 53.0% at the floorplan, 61.8% routed | as 1.0 | 7,901.6 um2; 53.0% at the floorplan, 62.3% routed (sign-off's count; 61.5% in the placed-design check) | 7,901.6 um2; 53.0% at the floorplan, 62.2% routed (61.4% in the placed-design check, spares counted) | sign-off |
| Top outline | at most 78,592 um2 (614 x 128 um) | 78,577.2 um2 | 78,577.2 um2 | 78,577.2 um2 | 78,577.2 um2 | sign-off |
| Channels between partitions | 12 um or less | 8 um | not measured (release 1.0's floorplan; check passes) | 8 um | 8 um | placed-design check |
| SLVT share | at most 25% of cells | 0% at both levels | partition as 1.0; top not measured (check passes) | 0% at both levels (RVT and LVT only) | 0% at both levels | placed-design check |
| Static IR drop, VDD / VSS | 3% at 1.25 x workload; for 1.2 also shares of 0.52% (partition) and 1.88% (top) at the workload | 1.917% / 2.427% at 1.25 times (partition 0.420% / 0.415%, top 1.114% / 1.526% at the workload); estimates, SRAM at 3 mW | partition as 1.0; top 1.114% / 1.526%; 1.917% / 2.427% at 1.25 times; estimates | partition 0.351% / 0.252%, top 1.335% / 1.834%; 2.108% / 2.607% at 1.25 times; estimates, SRAMs at 3.6 mW | partition 0.375% / 0.347%, top 1.351% / 1.829%; 2.158% / 2.720% at 1.25 times; estimates, SRAMs at 3.6 mW | sign-off `ir`, drop sum |
| Power (TT, workload) | reported | 252.8 mW at the top, 38.8 mW a partition (estimates) | 253.0 mW at the top (estimate), partition as 1.0 | 304.3 mW at the top, 46.6 mW a partition (estimates) | 304.0 mW at the top, 46.4 mW a partition (estimates) | sign-off |
| Clock-pin slew | 60 ps at TT (sign-off); 90 ps at every tree pin at SS (constraints) | top 28.2 ps, partition 28.5 ps at TT; 87.0 ps or less at SS | top 29.9 ps at TT, partition as 1.0; 87.0 ps or less at SS | top 29.8 ps, partition 27.7 ps at TT; 87.1 ps or less at SS | top 29.9 ps, partition 28.6 ps at TT; 86.9 ps or less at SS | sign-off, clock-slew check |
| Scan chains | 8 a partition, top balanced within 5% | 8 x 285 flops; top 12 chains of 1,942 to 1,945 (0.2%) | partition as 1.0; top 12 chains of 1,942 to 1,986, the new flops on chains 8 to 10 | 8 x 285 flops; top 12 chains of 2,080 to 2,082 (0.1%) | 8 x 286 to 287 flops; top 12 chains of 2,092 to 2,097 (0.2%), spare flops included | placed-design check |
| Scan hops inside a partition | 40 um or less | 33.5 um | as 1.0 | 33.0 um | 33.9 um | placed-design check |
| Lockup latch on every partition and domain hop | every hop | 49: 48 between partitions and spine, 1 core to fabric | not measured (the ECO keeps release 1.0's latches) | not measured | not measured | scan shift simulation |
| Scan shift, MBIST, four-state reset on the final netlists | every chain; MBIST passes clean and flags a defect (1.2: clean, one defect, a pair, all 48, at 1.2 GHz) | pass on 8 and 12 chains; MBIST clean, macro 29 read back alone, macros 12 and 41 exact map, all 48 flagged; reset passes | pass on the top's 12 chains; MBIST clean, one defect, a pair, all 48; reset of the 1.1 RTL | pass on 8 and 12 chains; MBIST at 1.2 GHz clean, macro 29, macros 12 and 41, all 48; reset of the grade's RTL | pass on 8 and 12 chains; MBIST at 1.2 GHz clean, macro 29, macros 12 and 41, all 48, reading IDCODE 0x2EC7_0001; reset of release 1.3's RTL | netlist checks |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | pass | pass at both levels | pass at both levels | sign-off |
| Tests | coverage and mutants over the bars | top: bench 17 of 17 with `release_copy`; 98.7% lines, 94.9% branches, mutants 100% and 85% (control); partition: 100%, 98.0%, 96.7% and 100% | bench 17 of 17 with `release_copy`, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 93.3% and 85.0% (control) | top at 0.8333 ns: bench 17 of 17, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 90.0% and 85.0% (control); partition: 100%, 98.0%, 96.7% and 100% | top at 0.8333 ns: bench 17 of 17 with `test=abort_ports`, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 100% and 90.0% (control); partition: 100%, 98.0%, 96.7% and 100% | sign-off |
| Partition views against flat timing, hold at the pins | for 1.2, not optimistic at any pin | within 8 ps at FF | as 1.0 | view minus flat at most +2.0 ps (FF) and +2.5 ps (SS) without the views' margin, at most -1.0 ps with it | not measured (views written as the grade's) | views and flat netlists in one timer |
| Spare cells | about 1% of placed cells, a cluster within about 20 um of every logic cell | none | none | none | 14 clusters (196 cells) a partition, 51 (714) at the top; worst reach 18.5 um, worst drift 0.65 um | placed-design check |
| Metal-only change | no cell added, removed, resized or moved; held masks unchanged | n/a | n/a | n/a | 0 cells changed, 16 nets rerouted, M7 to M9 and V6 to V9 held; ID and IDCODE proved equal to the patched RTL | sign-off `frozen`, `goals`, `equiv` |
| ID and IDCODE | a value of the release's own | 0x0EC7_0100, 0x1EC7_0001 | the same | the same | 0x0EC7_0130, 0x2EC7_0001 | bench, MBIST netlist check |

The top's sign-off reads 0 ps of setup in every release, because the spine segments' lockup latches borrow time. The flat check gives the real margins.

## State of the releases

After release 1.3, four faults were mended (`runs/release_copy.rst`, `runs/scan_out_hold.rst`, release notes section *Corrections to releases 1.0 to 1.3*). Release 1.0 could open a released stripe again with a resent beat of the old use: its RTL now drops such a beat under rule 2. The views' margin file of the 1.2 GHz grade had removed the setup uncertainty at the partitions' clock pins: it now gives both the setup and the hold value from every clock to `core_clk` and none on a pin, which changes the sign-off and hand-off constraints of releases 1.2 and 1.3 (`runs/view_margin.rst`). CI now runs every top bench and the early check of all eight levels. No scan-mode repair session repaired hold on the scan outputs, and release 1.0's new top missed hold on two of them in the flat check: both sessions now repair them. Every top level is laid out again with these changes (R2, E26, T12, S5, M5); the partitions are unchanged, and releases 1.1 to 1.3 keep their RTL byte for byte.

The figures of R2 and E26 come from the build folder of `1d6a490`, signed off level by level with `--record`, the tops two at a time: R2 at `b1b295d` and E26 at `c0ca3f3`; the later commits keep those levels' sign-off inputs, and `1d6a490`'s flow rebuilt their DEFs unchanged. Those of T12, S5 and M5 and of `ecr_partition_fast` and `ecr_partition_spare` come from a new build of the same inputs (their DEFs hash as before), signed off with `--record` at `662a488`, the tops two at a time, with the own checks run again on it. No `make signoff` ran from a clean checkout after the change.

| Level | Sign-off | Own checks |
|---|---|---|
| `ecr_partition`, `ecr_partition_fast`, `ecr_partition_spare` | `SIGNOFF PASS`, 28 checks each: `ecr_partition` signed off again at `86c1640` on the layouts of the build of `69e7ee3`, the other two at `662a488` (the partitions' DEFs and GDS hash as then; their recorded figures are unchanged) | scan shift, reset, placed-design check pass (build of `69e7ee3`; the netlists are unchanged) |
| `ecr_top` (release 1.0, R2) | `SIGNOFF PASS`, 29 checks | scan shift, MBIST, reset, latency, flat timing (8 of 8, hold +10.6 ps at FF), clock-pin slew, drop sum and placed-design check pass |
| `ecr_top_abort` (release 1.1, E26) | `SIGNOFF PASS`, 30 checks (`frozen` and `goals` among them: 3,801 cells added, 2,061 removed, 4,094 resized, 2,432 moved, 34,072 nets rerouted) | scan shift, MBIST, reset, latency, flat timing (8 of 8, hold +7.7 ps at FF), clock-pin slew, drop sum and placed-design check pass |
| `ecr_top_fast` (release 1.2, T12) | `SIGNOFF PASS`, 29 checks, with the views' margin given by clock pair (hold +11.8 ps at FF) | scan shift, MBIST, reset, latency, view uncertainty, flat timing (8 of 8, hold +14.3 ps at FF), clock-pin slew, drop sum and placed-design check pass |
| `ecr_top_spare` (release 1.3 base, S5) | `SIGNOFF PASS`, 29 checks, with the views' margin given by clock pair (hold +5.0 ps at FF), after the final stage had routed one net out of a partition's pin opening (the first run's `lvs` found the short) | scan shift, MBIST, reset, latency, view uncertainty, flat timing (8 of 8, hold +7.9 ps at FF), clock-pin slew, drop sum and placed-design check with its spare checks pass |
| `ecr_top_metal` (release 1.3, M5) | `SIGNOFF PASS`, 30 checks, with the views' margin given by clock pair (hold +5.0 ps at FF; `frozen`: no cell changed, V6 to V9 and M7 to M9 unchanged; `goals`: 16 nets rerouted; `equiv` against the patched RTL) | scan shift, MBIST (reading IDCODE 0x2EC7_0001), reset, latency, view uncertainty, flat timing (8 of 8, hold +7.9 ps at FF), clock-pin slew, drop sum and placed-design check pass |

Closed: release 1.0's stale-beat fault in the RTL and the bench, the views' margin file and its check (each uncertainty now gives both a setup and a hold value, and the check fails on one that gives a side alone), CI's coverage of every level, the scan outputs' hold repair with the flat hold misses it caused, and the short in a partition's pin opening that the new spare-cell base showed (the final stage now routes top nets out of the partitions' own wires there, `runs/scan_out_hold.rst`). Open (`signoff/pending`): CI took 31 minutes on the landing of `0a8cbb1` against its 20-minute aim (`ci_time`: every bench and early run is kept); sign-off's hold timing does not apply the derates as on-chip variation between branches of the tree (`timing_ocv`, a `tool:` row; the flat check stands in); and one `make signoff` from a clean checkout of this commit has not run: the five tops' sign-offs take about three hours two at a time, and the layouts changed late in this work.

No ECO script or patch became unneeded: release 1.1's ECO stage and release 1.3's metal stage run as before, on the new release 1.0 top and on the new spare-cell base.

What each release changed and why, and its known weaknesses, are in [doc/release_notes.rst](doc/release_notes.rst). The run table is [runs/README.rst](runs/README.rst), with the run records beside it.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD (which also extracts the 1.2 GHz grade's views), Yosys, Verilator and the ASAP7 platform in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench checks of `ecr_partition` and of every top release (`ecr_top`, `ecr_top_abort`, `ecr_top_fast`, `ecr_top_metal`), the early sign-off run of all eight levels on each partition's placed layout and each top's netlist, the partition's flow through placement, equivalence of that netlist with the RTL, the placed-design check and the check cases |
| `make` | every level from RTL to routed database and GDS, with the partition's views |
| `make signoff` | every level rebuilt and signed off (each top after its partition, in three chains of which two run at a time; `SIGNOFF_JOBS` shares the cores), then the project's own checks on the final layouts of all four releases and of release 1.3's base layers: scan shift, four-state reset and MBIST on the netlists, ingress-to-SRAM latency on the RTL, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check |
| `make eco-src`, `make gds-abort` | release 1.1's sources (release 1.0's with `eco/*.patch` applied, in `build/eco/src`), and the ECO level from the released top's routed database |
| `make bench-abort`, `make signoff-abort`, `make abort-checks` | release 1.1's bench, its sign-off, and the project's own checks on its layout |
| `make fast-src`, `make gds-partition-fast`, `make gds-top-fast` | the 1.2 GHz grade's sources (release 1.1's with `eco/fast/rtl.patch`, in `build/fast/src`) and its two levels |
| `make signoff-partition-fast`, `make signoff-top-fast`, `make fast-checks` | the grade's sign-off and the project's own checks on its layouts |
| `make gds-partition-spare`, `make gds-top-spare`, `make spare-checks` | release 1.3's base layers, the grade laid out again with spare cells, and the project's own checks on them |
| `make metal-src`, `make gds-top-metal`, `make signoff-top-metal`, `make metal-checks` | release 1.3's sources (the grade's with `eco/metal/*.patch`, in `build/metal/src`), its metal fix on the base's routed layout (cones in `eco/metal/cones.txt`), its sign-off and own checks |
| `make placed-cases` | the placed-design check on the cases that it must pass and those it must fail |
| `make opening-cases` | the check of top wires in the partitions' pin openings (`scripts/opening_intruders.py`, which the final stage and the metal stage run) on a case it must pass and one it must fail |
| `make view-uncertainty`, `make view-cases` | the clock uncertainty at the partitions' pins of a level timed by views (`VIEW_LEVEL`), and that every object or clock pair given an uncertainty gets both a setup and a hold value; and the check's own cases |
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
