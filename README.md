# Thetford-ECR

Thetford-ECR is the erasure-coding receive unit of a 400G storage-offload NIC, in ASAP7 at 1.0 GHz. Four 128-bit AXI4-Stream ingress ports deliver data shards. A center spine steers each beat to the partition that owns its parity line, and six identical hardened partitions multiply the beat by four Reed-Solomon coefficients in GF(2^8) and accumulate the products into parity lines held in eight 128x64 SRAMs each. Finished stripes drain in order on a 256-bit egress port. An AHB-Lite slave holds configuration and status, and an IEEE 1149.1 TAP runs March C- on all 48 SRAMs.

![Routed top level, six partitions around the spine](runs/ecr_top_route.png)

Release 1.0 is signed off at both levels. One `make signoff` from a clean checkout of commit `883ead6` rebuilt both levels from the RTL and gave `SIGNOFF PASS` at `ecr_partition` and at `ecr_top`, and every one of the project's own checks passed on the final layouts (`runs/top_closure.rst`, figures recorded in `runs/signoff.csv`). This is release 1.0, commit `883ead6`: on that clean rebuild `signoff run --release` passes at both levels, and `make handoff` builds every hand-off view. The release 1.0 table below is from that run unless a row names another.

Release 1.1 adds the stripe abort (`doc/interface.rst`, section *Stripe abort*) as a functional ECO on release 1.0's routed top: the RTL and testbench changes are patches in `eco/`, and the ECO level `ecr_top_abort` is built from the released top's routed database (`make gds-abort`, `runs/abort_eco.rst`). Release 1.1 is signed off. Its layout E24, built from commit `a686f7a`, gives `SIGNOFF PASS` at `ecr_top_abort` (30 checks, recorded in `runs/signoff.csv`), `signoff run --release` passes on it, and every one of the project's own checks passes on it. One `make signoff` from a clean checkout of `a686f7a` rebuilt all three levels bit for bit (the same DEF at each level as this build folder's) and gave `SIGNOFF PASS` at `ecr_partition` and `ecr_top`; at `ecr_top_abort` its 30 other checks passed and the record check failed only because that commit holds no record row yet (the row came in the next commit), and the same checkout brought to `35aa2e5` (records and documents only) passed every own check of `make signoff` on both releases and gave `SIGNOFF PASS` at `ecr_top_abort` with the record (`runs/abort_eco.rst`). `make handoff` in that checkout built the hand-off views of all three levels. Later commits change only records and documents. See *Release 1.1* below for the figures and what stands.

Release 1.2 is the 1.2 GHz grade of release 1.1: the same function with `core_clk` at 0.8333 ns, laid out as two levels of its own (`ecr_partition_fast`, `ecr_top_fast`) beside the released ones, which `make` still rebuilds unchanged. Release 1.2 is not signed off. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit `aff9fb2` (layout T11; later commits change records and documents only) rebuilt all five levels, each DEF identical to this build folder's, and gave `SIGNOFF PASS` at `ecr_partition`, `ecr_top`, `ecr_top_abort` and `ecr_partition_fast`, and `SIGNOFF OPEN` at `ecr_top_fast`, where only the locked bench's two abort runs and the checks that need them stand open (`signoff/pending`); every own check of the project, the latency check included, passed on all three releases in that run. An earlier clean rebuild of `5fb0a9d`, before the latency check, gave the same DEFs and figures. See *Release 1.2* below.

## Release 1.0 targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, all four modes, SS and FF | 1.0 GHz, 3% setup uncertainty, 5% OCV, hold at FF too | partition: setup +160.8 ps, hold +13.7 ps; top: every mode passes, hold +11.9 ps (the top's setup figure reads 0 ps because the spine segments' lockup latches borrow time); AHB port paths +286.6 ps on inputs and +608.2 ps on outputs at SS | final |
| Flat timing across both levels | every mode at SS and FF | all eight sessions pass, worst hold +11.9 ps (shift and capture, FF); setup by path group at SS, worst +25.8 ps (`egr_tready`) in the mission modes | final, `flat_timing` (port budgets as sign-off places them) |
| Ingress throughput, even-spread order | at least 64 B/cycle | 64.000 (bench); 64.000 over 640 stripes | final, `drain_rate` |
| Ingress throughput, random order | reported | 61.8 B/cycle | `drain_guard` |
| Latency, acceptance to parity write | at most 8 cycles | 5, 6 and 7 cycles by partition distance | `spine_stage` |
| Size of the whole unit, as placed | about 168,000 cells and 48 SRAMs | 175,501 cells (6 x 20,001 in the partitions, 55,495 at the top) and 48 SRAMs | final |
| Partition outline and starting utilization | 53%, at most 7,902 um2 | 7,901.6 um2; 53.0% at the floorplan, 61.8% routed | final |
| Top outline | at most 78,592 um2 (614 x 128 um) | 78,577.2 um2 | final |
| Channels between partitions | 12 um or less | 8 um | placed-design check |
| SLVT share | at most 25% of cells | 0% at both levels | placed-design check |
| Static IR drop, per rail | 3% at 1.25 x workload | VDD 1.92%, VSS 2.43% at 1.25 times (partition 0.42% and 0.42%, top 1.11% and 1.53% at the workload); estimates, SRAM at 3 mW | final, drop sum |
| Clock-pin slew | 60 ps at TT (sign-off); the constraints' 90 ps at every tree pin | top 30.8 ps, partition 28.5 ps at TT; every pin of both trees 87.0 ps or less at SS | final, clock-slew check |
| Scan chains | 8 a partition, top balanced within 5% | 8 x 285 flops; top 12 chains of 1,942 to 1,943 (0.1%) | placed-design check |
| Scan hops inside a partition | 40 um or less | 33.5 um | placed-design check |
| Lockup latch on every partition and domain hop | every hop | 49: 48 between partitions and spine, 1 core to fabric | scan shift simulation |
| Scan shift on the final netlists | every chain | pass, 8 chains of the partition and 12 of the top | netlist checks |
| MBIST through the TAP on the final netlist | passes clean, flags a defect | clean pass; macro 29 read back alone; macros 12 and 41 exact map; all 48 flagged | netlist checks |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | final |
| Tests | coverage and mutants over the bars | top: 98.7% lines, 94.8% branches, mutants 100% and 85% (control); partition: 100%, 98.0%, 96.7% and 100% | final |

## Release 1.1: stripe abort

Release 1.1 lets software abort one stripe a write (`STRIPE_ABORT` at 0x020, `ABORT_COUNT` at 0x024): the stripe keeps its place in the release queue, its lines are read and cleared at the head like a drain, its beats are discarded, and it is released as usual. Without aborts every port behaves as in release 1.0, and release 1.0's twelve bench tests pass unchanged on it. The partition is release 1.0's; the change is in the spine and the AHB-Lite decode.

The release 1.1 column is from run E24 of the ECO level, built in this build folder from commit `a686f7a` on release 1.0's layout as `make` rebuilt it, and signed off with `--record` (`SIGNOFF PASS`, 30 checks) and with `--release` (`SIGNOFF PASS`, 31 checks). The clean rebuild of `a686f7a` reproduced the same layouts and the same sign-off figures.

| Figure | Release 1.0 | Release 1.1 (ECO) | Run |
|---|---|---|---|
| Cells of the top | 63,487 placed | sign-off's frozen check: 4,235 added, 2,347 removed, 3,459 resized, 2,668 moved, each under its goal; 134 new flops on chains 8 to 10 (1,942 to 1,987 flops a chain) | E24 sign-off, `runs/abort_eco.rst` |
| Clock tree | | 26 new leaf buffers for the new registers, on released leaves' input nets; no released tree cell changed | E24, sign-off `frozen` |
| Nets rerouted | | 35,178 nets whose wires changed (every signal net was routed again from a new global route; clock wires kept) | E24 sign-off |
| Setup at SS | sign-off passes in every mode (its figure reads 0 ps where the spine latches borrow); flat, top registers +28.1 ps | sign-off passes in every mode (84 of 84 items); flat, top registers +12.8 ps | E24 sign-off, flat check |
| Hold at FF | +11.9 ps; flat +11.9 ps | +7.0 ps; flat +7.2 ps | E24 sign-off, flat check |
| Slew | every limit met | every limit met (25 of 25); the ECO's last routed round holds pins to 288 ps | E24 sign-off |
| Router violations, DRC, LVS | 0, pass, pass | 0, pass, pass | E24 sign-off |
| Tests on the 1.1 RTL | | bench 17 of 17, gate-level 24 of 24; 98.8% lines, 95.2% branches; mutants 93.3%, control 85.0% | E24 sign-off |
| Power (TT, workload) | 252.7 mW | 253.0 mW (estimate, SRAM typical view) | E24 sign-off |
| Static IR drop, top, VDD / VSS | 1.11% / 1.53%; drop sum 1.918% / 2.427% at 1.25 times | 1.12% / 1.53%; drop sum 1.918% / 2.427% at 1.25 times (estimates) | E24 sign-off, drop sum |
| Clock-pin slew | 30.8 ps at TT; every pin 87.0 ps or less at SS | 31.8 ps at TT; every pin 87.0 ps or less at SS | E24 sign-off, clock-slew check |
| Scan, MBIST, reset, placement | pass | scan shift on all 12 chains, MBIST through the TAP (clean, one defect, a pair, all 48), four-state reset of the 1.1 RTL, placed-design check 7 of 7 | E24, `make abort-checks` |

The ECO flow, its 24 runs and why each was taken are in `runs/abort_eco.rst`, with the routed layout of E24 (`runs/ecr_top_abort_route.png`). In short: the change's logic hangs on the tracker's 48 stripe states, in the most crowded corner of the spine. Routed around the released wires its nets could not pass that corner, so every signal net is routed again from a new global route (the incremental route was tried in four placements and left 170 to 640 markers). The judge's paths, which the abort lengthens, need the repair to work on released cells too: it sizes them in place, may take released repair buffers out of the late paths (not those that feed the channels' lockup latches), and legalization moves their neighbours. The change's registers are stitched onto chains 8 to 10 by place once placed. A last routed round holds every pin to 288 ps of slew, because sign-off read up to 336 ps at the far ends of long routes where the layout tool read 312 ps. The frozen check lists exactly the removed, moved and resized cells and the new registers and leaf buffers (`signoff/ecr_top_abort.frozen.toml`, written by `make frozen-exceptions`), and keeps everything else; the goals of `signoff/ecr_top_abort.toml` bound the change's footprint, each with its reason.

Status of release 1.1:

- Closed: the specification (`doc/interface.rst`), its review (rows A1 to A13 of `doc/design_review.rst`; A13, found by the bench, is fixed in the RTL patch), the protocol model of the abort (`models/abort.m`, `doc/models.rst`), the RTL and testbench patches (`eco/`), the ECO level (`make gds-abort`), its sign-off (`SIGNOFF PASS`, recorded; `--release` passes), and on its layout every one of the project's own checks (`make abort-checks`): scan shift, MBIST, four-state reset, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check.
- Open: nothing; see the weaknesses below.

### Open items of release 1.1

Nothing stands in `signoff/pending`. Weaknesses, listed and not mended:

- The discard's wait for written beats cannot be seen at the ports, so a fault there is not caught by the bench (the mutant survivors of the control logic are argued in `doc/design_review.rst`).
- The bench's reference model ends a record of an aborted stripe by the acceptance edge of its first beat, where the RTL follows the interface note's judging cycle; the two differ only for a first beat held behind a waiting beat until the release pulse, which the bench does not generate.
- Each change of the RTL or of the ECO stage's script draws its repair anew: the flow's worst setup after routing ranged from -97 ps to 0 ps over E14 to E24. The change touches more released cells than E13 did, within its goals.
- Hold at FF has 7.0 ps in hand against release 1.0's 11.9 ps; the cause was not traced.
- The change is routed again in full, not incrementally as first planned (see `runs/abort_eco.rst`).
- The flat check narrows the register list of the sign-off installation's clock-arrival constraints procedure by hooking it, and fails if that procedure changes.

## Release 1.2: the 1.2 GHz grade

Release 1.2 is release 1.1's function with `core_clk` at 1.2 GHz (0.8333 ns, 25 ps setup uncertainty) in the func and MBIST modes, laid out as two levels of its own beside the released ones: `ecr_partition_fast` from release 1.0's partition RTL, and `ecr_top_fast`, a full implementation of release 1.1's top with the timing patch `eco/fast/rtl.patch` (`make gds-top-fast`, `runs/fast_grade.rst`, `doc/plan.rst` section *Speed grade at 1.2 GHz*). The grade is not signed off: `ecr_partition_fast` gives `SIGNOFF PASS`, and `ecr_top_fast` passes every check but the locked bench's two abort runs and the checks that need every bench run to pass, which stand in `signoff/pending` (see below).

![Routed fast top, layout T11](runs/ecr_top_fast_route.png)

The routed layout of the grade's top, T11; its drop map is in `runs/fast_grade.rst`.

What the grade changed, and why:

| Change | Where | Why (report line) |
|---|---|---|
| `code_k` read by the judge as a registered mask of the shards below k, loaded with `code_k` at the CODE write | `eco/fast/rtl.patch`, `ecr_regs.sv` | the judge from `u_regs.code_k` read +12.8 ps at 1 GHz, about -149 ps at 0.8333 ns (flat check of release 1.1) |
| every ingress input into a port slot register first; four-entry buffer; `tready` from registers alone | `ecr_ingress.sv` | ingress inputs +92.0 to +125.5 ps at 1 GHz, about -37 to -70 ps at 0.8333 ns |
| `ing_release_valid`/`_stripe` from copies of the egress release registers | `ecr_egress.sv` | ingress outputs +103.3 ps at 1 GHz, about -59 ps at 0.8333 ns |
| egress slice of two entries; `egr_tready` reaches only pointers and valid bits; the drain counts the slice's second entry | `ecr_egress.sv`, `ecr_drain.sv` | `egr_tready` +46.6 ps at 1 GHz; a slice loading its output register under `egr_tready` read -14.9 and -5.6 ps after routing (T2, T3) |
| partition synthesized under release 1.0's constraints | `Makefile` | mapped at 0.8333 ns the outline would have grown to 7,939.7 um2 against 7,902 |
| partition M3 straps every 3.6 um | `flow/ecr_partition_fast.mk` | drop VDD 0.647% against the 0.52% share (P1) |
| core side of the AHB-Lite slave in a box of the spine | `flow/ecr_top_fast.mk`, `flow/scripts/top_macros.tcl` | response words placed 170 um from the register block, -58.5 ps after routing (T1) |
| repairs aim 15 ps past the clock | `flow/ecr_top_fast.mk` | routed -14.9 ps with no margin (T2) |
| views written from sign-off's extraction; sign-off times them with an early derate of 0.92 and 3 ps more hold uncertainty | `flow/ecr_partition_fast.mk`, `flow/scripts/extract.tcl`, `flow/sdc/ecr_top_fast.views.sdc` | the layout tool's extraction read 8.6% more wire capacitance, and the views read hold up to 5.9 ps (FF) and 13.8 ps (SS) better than flat in one timer (T10); from sign-off's extraction, at most 2.5 and 2.8 ps (T11) |
| the final stage routes again the nets that remaining router markers name | `flow/scripts/final.tcl` | 3 markers at a macro pin (P1) |
| tree buffers whose loads all lie in one region join it | `flow/scripts/cts.tcl`, `flow/ecr_top_fast.mk` | fabric-clock leaves legalized 115 um from their registers, 82.5 ps of slew at TT against 60 ps (T5 sign-off) |

The release 1.2 column is from the clean rebuilds of commits `5fb0a9d` and `aff9fb2` (layout T11, `runs/fast_grade.rst`; the same DEFs and figures), signed off with `--record` (`runs/signoff.csv`), unless a row names another run. Figures that rest on the SRAM's typical-only view (power, drop, paths through the SRAMs) are estimates.

| Target | Specification at 1.2 GHz | Release 1.2 (grade) | Run |
|---|---|---|---|
| Clock, all four modes, SS and FF | 0.8333 ns, 25 ps setup uncertainty, 5% OCV, hold at FF | partition: setup +38.6 ps, hold +14.4 ps; top: setup passes in every mode (its figure reads 0 ps where the spine segments' lockup latches borrow), hold +14.9 ps at FF with the views' margin | T11 clean rebuild, sign-off |
| Flat timing across both levels | every mode at SS and FF, setup by path group | all eight sessions pass; hold at FF +14.9 ps in every mode. By group at SS: top registers +27.6 ps, partition +38.3 ps, top to partition +164.6 ps, partition to top +88.3 ps, partition to partition +178.1 ps, ingress in +52.8 ps, ingress out +134.5 ps, egress in +11.3 ps, egress out +50.1 ps; the spine's lockup latches borrow up to 208.7 ps in func and MBIST and keep +183.6 ps with it | T11 clean rebuild, flat check |
| Ingress throughput, even-spread order | at least 64 B/cycle | 64.000 (bench, at 0.8333 ns) | sign-off bench |
| Ingress throughput, random order | reported | 61.8 B/cycle | sign-off bench |
| Latency, acceptance to parity write | at most 8 cycles | 6, 7 and 8 cycles by partition distance (`u_part2`/`u_part3`, `u_part1`/`u_part4`, `u_part0`/`u_part5`), every port alike | latency check on the grade's RTL at 0.8333 ns, clean rebuild of `aff9fb2` |
| Size, as placed | cells within the ceilings | top 38,864 logic cells (ceiling 54,000 at 1.5 times the 36,000 of the limits), partition 14,147; 182,817 cells placed (60,453 at the top, 6 x 20,394) and 48 SRAMs | sign-off `size` |
| Partition outline and starting utilization | 53%, at most 7,902 um2 | 7,901.6 um2; 53.0% at the floorplan, 62.3% routed (sign-off's count; 61.5% in the placed-design check) | sign-off, placed-design check |
| Top outline | at most 78,592 um2 | 78,577.2 um2 | sign-off |
| Channels between partitions | 12 um or less | 8 um | placed-design check |
| SLVT share, by flavour | at most 25% of cells | 0% at both levels (partition RVT and LVT only, top RVT and LVT only) | placed-design check |
| Static IR drop, per rail | 3% at 1.25 x workload; shares 0.52% (partition) and 1.88% (top) at the workload | partition 0.351% / 0.252%, top 1.335% / 1.834% (VDD / VSS); sum 2.108% (VDD) and 2.607% (VSS) at 1.25 times; SRAMs at 3.6 mW | sign-off `ir`, drop sum |
| Power (TT, workload) | reported | 304.3 mW at the top, 46.6 mW a partition | sign-off `power` |
| Clock-pin slew | 60 ps at TT (sign-off); the constraints' 90 ps at every tree pin at SS | top 29.1 ps, partition 27.7 ps at TT; every pin of both trees 87.1 ps or less at SS | sign-off, clock-slew check |
| Scan chains | 8 a partition, top balanced within 5% | 8 x 285 flops; top 12 chains of 2,080 to 2,082 (0.1%) | placed-design check |
| Scan hops inside a partition | 40 um or less | 33.0 um | placed-design check |
| Scan shift, MBIST at 1.2 GHz, four-state reset | every chain; clean, one defect, a pair, all 48 | scan shift on all 8 and 12 chains, MBIST through the TAP with the core clock at 1.2 GHz (clean, macro 29, macros 12 and 41, all 48), four-state reset of the grade's RTL: pass | netlist checks |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off |
| Tests | the release 1.1 bench, locked | 15 of 17 runs pass at 0.8333 ns; the two abort runs fail as on release 1.1's RTL at that clock (pending, below); 17 of 17 at 1 ns, with 98.8% lines, 95.2% branches, mutants 90% and 85% (control) | sign-off bench; scratch run at 1 ns |
| Views against flat timing | not optimistic at any pin | views from sign-off's extraction; by one timer, view minus flat at most +2.0 ps (FF) and +2.5 ps (SS) without the views' margin, at most -1.0 ps at every pin with it | T11, flat check's pin report against the views timed by the same timer |

### Open items of release 1.2

Standing in `signoff/pending`, with the reason on each row:

- `ecr_top_fast` bench runs `test=abort` and `test=abort_race`, their four gate-level runs, and coverage and mutants, which need every run to pass. The locked bench plans an abort's cycle as `core_cycle + 2 * (fabric cycles waited) + its measured latency`: two core cycles a fabric cycle holds only with the core clock at 1 GHz. At 0.8333 ns a fabric cycle is 2.4 core cycles, and the plan misses by one or two cycles. Release 1.1's unchanged RTL fails the same runs alike at 0.8333 ns, and the grade's RTL passes all 17 runs, with coverage and mutants over their bars, at 1 ns. Since the bench is locked, this stays open until the bench is changed; the grade is not signed off.

The grade's done-when asks for `SIGNOFF PASS` at all five levels from one clean `make signoff`. The clean rebuild of `aff9fb2` gave it at four levels and `SIGNOFF OPEN` at `ecr_top_fast` on the rows above alone, with every own check passing.

Weaknesses, listed and not mended:

- The views' margin (early derate 0.92, 3 ps of hold uncertainty) is read by sign-off and the hand-off constraints, not by the layout's repairs. An earlier, larger margin (0.85 and 15 ps) put into the flow (T6, T7) redrew the hold repair and the top missed setup on the ingress inputs; the smaller one was not tried there.
- The repair redraws with any change of constraints or scripts (T4, T6, T7 in `runs/fast_grade.rst`); the ingress port slots take pin inputs straight into registers, and their hold buffers are what a redraw moves.
- The top's VSS drop has 0.046% left against its share (1.834% of 1.88%); the sum at 1.25 times the workload is within 3% with little to spare.
- The partition is synthesized under release 1.0's constraints, so that its outline stays the released one; the layout's repairs meet the faster clock.
- The latency check sends one single-beat shard at a time on an idle unit; latency under contention (a beat waiting behind others at its port or lane) is not measured.
- The MBIST netlist runs take a copy of the locked MBIST bench with its core clock at 1.2 GHz, made by `make` with `sed` and checked to have changed exactly that line.
- The views read hold up to 2.0 ps (FF) and 2.5 ps (SS) better than flat in one timer even from sign-off's extraction; the margin covers it, and the rest of the split (the top's slew at the pins against the views' tables) was not measured.
- The layout tool's timer, in which the flat check runs, lowers a gate's early delay where its inputs switch together, and sign-off's timer does not: on the egress buffer's AO32x1 muxes sign-off reads hold up to 6.3 ps (FF) and 11.3 ps (SS) better than the flat check. The flat check is the stricter of the two there, and passes.
- The views of releases 1.0 and 1.1 stay written from the layout tool's extraction (7.4% more wire capacitance than sign-off's on the released partition), so they read hold at their pins better than it is; those releases' flat checks pass.


## Release 1.0 status

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), design review table (`doc/design_review.rst`) and protocol models (`make model`, `doc/models.rst`).
- RTL of both levels at full size, testbenches at both levels with their coverage and mutant bars, and the review table's arguments for the four mutants that no port sequence can tell apart.
- Both levels routed and signed off from one clean rebuild, with the ECO stage for scan-mode hold on the routed top (`runs/top_closure.rst`).
- The project's own checks on the final layouts: scan shift, four-state reset and MBIST on the netlists, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check. Each has bad-input cases that fail.
- Test access description with a generated chain map (`doc/test_access.rst`), integration notes with the final figures (`doc/integration.rst`) and `make handoff`.

Open: nothing stands in `signoff/pending`.

Notes:

- The partition's own DRC run checks a sample of its windows (the sign-off report notes which). The top's DRC reads the whole strip with the partitions' layouts merged in, so it is the run that covers the partitions' inside.
- Figures that rest on the SRAM's typical-only, abstract view are estimates: power, the drop, and paths through the SRAMs, which carry a 10% derate.
- The flow's own timing summaries print a worst slack clipped at zero (`-0.0 ps`) where every path meets.
- Thin margins: the register files' pin buffers are 3 ps under the 90 ps clock-path limit at SS. The flat check's earlier +0.9 ps of hold at `ing2_tdata[43]` came from its own port budgets, which counted the partitions' registers into the mean clock arrival; it now places them as sign-off does and reads +18.8 ps there (`runs/flat_timing.rst`). The partition's views agree with flat timing for hold at its pins within 8 ps at FF (`doc/integration.rst`).

The RTL is frozen at commit `009cbf0`. Later RTL changes carry the report line, review finding or failing test behind them.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD (which also extracts the 1.2 GHz grade's views), Yosys, Verilator and the ASAP7 platform in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench checks at both levels and of release 1.1, the partition's flow through placement, equivalence of that netlist with the RTL, the placed-design check, and the early sign-off run at both levels |
| `make` | every level from RTL to routed database and GDS, with the partition's views |
| `make signoff` | every level rebuilt and signed off (releases 1.0 and 1.1 in one chain, the 1.2 GHz grade in another, side by side), then the project's own checks on the final layouts of all three releases: scan shift, four-state reset and MBIST on the netlists, ingress-to-SRAM latency on the RTL, flat timing in every mode at SS and FF, clock-pin slew, the drop sum and the placed-design check |
| `make eco-src`, `make gds-abort` | release 1.1's sources (release 1.0's with `eco/*.patch` applied, in `build/eco/src`), and the ECO level from the released top's routed database |
| `make bench-abort`, `make signoff-abort`, `make abort-checks` | release 1.1's bench, its sign-off, and the project's own checks on its layout |
| `make fast-src`, `make gds-partition-fast`, `make gds-top-fast` | the 1.2 GHz grade's sources (release 1.1's with `eco/fast/rtl.patch`, in `build/fast/src`) and its two levels |
| `make signoff-partition-fast`, `make signoff-top-fast`, `make fast-checks` | the grade's sign-off and the project's own checks on its layouts |
| `make drop-map` | a picture of both rails' drop from a sign-off run (`DROP_MAP_RUN`) |
| `make frozen-exceptions` | the frozen check's exceptions from both routed layouts (`signoff/ecr_top_abort.frozen.toml`) |
| `make handoff` | the hand-off views of every level of the three releases, in `build/handoff` |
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
| `doc/` | plan, interface, integration notes, test access, design review, models |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks must reject |
| `eco/` | release 1.1's patches to the RTL and the testbench, and in `eco/fast/` the 1.2 GHz grade's timing patch |
