# Thetford-ECR

Thetford-ECR is the erasure-coding receive unit of a 400G storage-offload NIC, in ASAP7 at 1.0 GHz. Four 128-bit AXI4-Stream ingress ports deliver data shards. A center spine steers each beat to the partition that owns its parity line, and six identical hardened partitions multiply the beat by four Reed-Solomon coefficients in GF(2^8) and accumulate the products into parity lines held in eight 128x64 SRAMs each. Finished stripes drain in order on a 256-bit egress port. An AHB-Lite slave holds configuration and status, and an IEEE 1149.1 TAP runs March C- on all 48 SRAMs.

![Routed top level, six partitions around the spine](runs/ecr_top_route.png)

The design is not signed off. The partition passes the sign-off command in full; the top level is routed and has open items. Figures name their run in `runs/`; layouts are from the RTL of commit `009cbf0`, and the table and status are as of commit `ad1fbe9` and the runs listed in `runs/README.rst`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, all four modes, SS and FF | 1.0 GHz, 3% setup uncertainty, 5% OCV | partition: setup +167 ps, hold +10.4 ps (sign-off PASS); top: AHB port paths -43.5 ps (T6) to -500 ps (T8), scan-mode hold -54 ps; flat timing passes mission modes | `partition_signoff`, `first_route`, `top_second_pass`, `flat_timing` |
| Ingress throughput, even-spread order | at least 64 B/cycle | 64.000 (bench); 64.000 over 640 stripes | `drain_guard`, `drain_rate` |
| Ingress throughput, random order | reported | 61.8 B/cycle | `drain_guard` |
| Latency, acceptance to parity write | at most 8 cycles | 5, 6 and 7 cycles by partition distance | `spine_stage` |
| Partition starting utilization | 53% | 53.0% at the floorplan, 61.9% routed | `first_placement`, `partition_signoff` |
| Channels between partitions | 12 um or less | 8 um | placed-design check |
| SLVT share | at most 25% of cells | 0% at both levels | placed-design check |
| Static IR drop, per rail | 3% at 1.25 x workload: 0.6% partition, 1.8% top at the workload | partition 0.579%; top 1.806% VDD, 1.904% VSS fed at the bumps (estimates, SRAM at 3 mW) | `partition_signoff`, `top_second_pass` |
| Scan chains | 8 a partition, top balanced within 5% | 8 x 285 flops; top 12 chains of 1,942 to 1,943 (0.1%) | `first_placement` |
| Scan hops inside a partition | 40 um or less | 33.7 um | placed-design check |
| Lockup latch on every partition and domain hop | every hop | 48 between partitions and spine, 1 core to fabric | scan shift simulation |
| Scan shift on the final netlists | every chain | pass, both levels | netlist checks |
| MBIST on the final netlist | passes clean, flags a defect | pass; macro 29 flagged alone | netlist checks |
| Cells | partition ceiling 50,000 (plan 25,000); top 36,000 own (plan 18,000) | partition 14,157 synthesized, 19,995 placed; top 35,334 synthesized with partitions as six instances, 52,243 placed | `first_synthesis` |
| DRC and LVS | no class of error beyond a stock block's | partition pass; top LVS pass, DRC 1,436 M4.W.3 markers inside the partitions, from their M5 macro-grid straps | `first_route`, `top_second_pass` |

## Status

Closed, with the run that shows it:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table (`doc/design_review.rst`) and protocol models (`make model`, `doc/models.rst`).
- RTL of both levels at full size, `COLUMNS = 16`.
- Testbenches at both levels: all runs pass; coverage 98.7% of lines and 94.6% of branches at the top, 100% and 98% at the partition; mutants 26 of 30 and 16 of 20 at the top, 29 of 30 and 20 of 20 at the partition.
- Partition: routed, GDS, `SIGNOFF PASS` in all four modes (`runs/partition_signoff.rst`).
- Scan shift, four-state reset and MBIST checks on the routed netlists.

Open, each listed in `signoff/pending` with its figure:

- Top timing: the AHB port paths run 220 um from the east-end pins to the bridge in the spine and miss setup; hold across the core and fabric trees misses in scan modes. The bridge's port registers belong in the east column.
- Top static drop: 1.81% and 1.90% against 1.8%.
- Top DRC: 1,436 M4.W.3 markers from the partition's M5 macro-grid straps, which the partition's own sampled DRC missed.
- Max slew on the tied inputs of the outer partitions in the committed flow; the fix tried in `top_second_pass` broke the partition's routing and is not committed.
- Lockup latch clock-pin slew, and the 8 latches after the spine segments in the equivalence checks.
- `make handoff` is written but has not been run on a signed-off top.

The RTL is frozen at commit `009cbf0`. Later RTL changes carry the report line, review finding or failing test behind them.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys, Verilator and the ASAP7 platform in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench checks at both levels, the partition's flow through placement, equivalence of that netlist with the RTL, the placed-design check, and the early sign-off run at both levels |
| `make` | every level from RTL to routed database and GDS, with the partition's views |
| `make signoff` | the full sign-off run at both levels and the project's own checks |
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
| `scripts/` | the project's own checks and helpers |
| `tools/` | the tool layer: command lines and the synthesis script |
| `models/` | protocol models |
| `doc/` | plan, interface, integration notes, design review, models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks must reject |
