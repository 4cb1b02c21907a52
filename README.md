# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per 90 MHz cycle from
the time-to-digital converter, maps it onto the transmitter's slot grid under
three slot-width hypotheses, histograms the pilot photons, closes a
second-order, rate-aided timing loop on the pilot blocks, and hands every data
photon to the SCPPM decoder tagged with its symbol, slot and sub-slot. It is
one flat sky130hd block at 90 MHz (ss, 1.60 V, 100 C) with clocks divided by 2
and 4 on the block and six SRAM macros.

![Release 1.2 layout, spare clusters marked](runs/layout_eco_1_2.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what a chip team needs to
place the block is in [doc/integration.rst](doc/integration.rst).

## Status

This is release 1.2 (notes in [doc/release.rst](doc/release.rst)): release
1.1 with 666 spare cells in 15 clusters, added as a base-layer ECO on release
1.1's routed layout so that later changes can be made in metal alone
([doc/eco.rst](doc/eco.rst)), and with the testbench completed at the
AXI4-Lite port. The function is release 1.1's.
`make signoff` built releases 1.0, 1.1 and 1.2 in turn from a fresh clone
of commit fee7613 with an empty build folder, and sign-off gave **SIGNOFF
PASS** for all three configurations (`signoff/gaggenau_trk.toml`,
`signoff/gaggenau_trk_eco1.toml` and `signoff/gaggenau_trk_eco2.toml`),
with all own checks passing on each layout and every set of hand-off views
built. `signoff run --release` on the release 1.2 configuration passed too.
The record is [runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst),
and the release is the commit tagged `release-1.2`. No item is open in [signoff/pending](signoff/pending). To build release
1.0 or 1.1 alone, see Building below.

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| Throughput, sustained | 90 M photons/s | 90.001 M photons/s | bench `workload` |
| Dropped and lost photons | 0 | 0 and 0 | every bench run |
| Loop latency | 24 clk_core cycles | 17 cycles | bench `workload` |
| Size | about 35,000 placed cells and seven SRAMs at four hypotheses | three hypotheses and six SRAMs: 34,517 synthesized and 41,421 routed cells, and 666 spares | synthesis, sign-off `frozen` |
| Setup and hold, both modes, ss, tt and ff | 0 | +1.210 ns, +0.154 ns | sign-off |
| Insertion delay at ss, latest register, with the 5% late derate (without) | 3.0 ns clk_core, 3.5 ns divided | clk_core 2.881 (2.744) ns, clk_cfg 2.858 ns, clk_sym 2.709 ns | own clock check |
| Skew at ss, without derates | 0.6 ns in a domain, 0.5 ns at crossings | 0.22 ns in clk_core, 0.372 ns at crossings (0.198 ns at ff) | own clock check |
| Utilization of the core less the keep-out | 45% | 45.3% with the spares | own floorplan check |
| Outline | width to height 1 to 1.25 | 2,330 x 1,920 um (1.21), 4,473,600 um2 | sign-off goal `die_area_um2` |
| Static IR drop | 3% per rail | 0.23% at 83.0 mW (estimate: the SRAMs have typical views only) | sign-off |
| DRC, LVS, antennas, routing | no violation | none | sign-off |
| Spare-cell bounds: cells added, removed, resized, moved; nets rerouted | 676, 0, 0, 0; 1,500 (the stage's plan) | 666, 0, 0, 0; 342 | sign-off `frozen` and goals |
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS | release 1.2 sign-off |

The figures come from the release 1.2 sign-off, `make signoff` on commit
fee7613 ([runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)), and
from the own checks of the same run. The spare-cell stage is recorded in
[runs/eco_release_1_2.rst](runs/eco_release_1_2.rst) and the completed
testbench in [runs/bench_release_1_2.rst](runs/bench_release_1_2.rst). The
figures of releases 1.0 and 1.1 are in the release notes. The estimate of
about 35,000 cells was for four hypotheses; four placed 45,708 cells and
three 39,904 at the first placements, so the block has three hypotheses and
six SRAMs, which the requirements accept
([runs/synthesis_trial.rst](runs/synthesis_trial.rst)).

What is signed off: every check of `signoff` in both modes at ss, tt and ff,
with sign-off's own extraction of the final layout, for each release. For
release 1.2 that includes the `[frozen]` comparison with release 1.1's
layout (ports, pins, pin order, outline, placement, clock tree, netlist and
logic, with the spares excepted) and equivalence of the layout with release
1.1's reference synthesis. What is an estimate: SRAM timing, power and IR
drop, because the SRAMs have typical Liberty views only. What was not
checked: metal density against the kit's rules (the block has no fill, see
the integration notes), current density in the power straps, and capture
timing in test mode (only scan shift is timed).

### Known weaknesses

- One mutant survives in the control group: `read_hit` of a histogram engine
  without its reset. It then keeps its value until the first clock edge in
  reset. The equivalence tool showed two effects at the engine's ports:
  `busy` stays high for the rest of the cycle in which the reset asserts,
  and that edge can load `capture_bin` and `capture_data`, which have no
  reset, so an idle SRAM sees another address. Whether the block's ports
  ever show the mutant was not proved, because three runs of 15 to 21
  minutes ended without an answer
  ([Proof of the read_hit mutant](runs/proof_read_hit.rst)). The mutant
  stays a survivor, and `make proof-read-hit` is in neither `make ci-checks`
  nor `make signoff-checks`. The group passes its bar (19 of 20).
- Sign-off's RTL comparison rests 140 of 17,990 compare points on random
  cycles in releases 1.1 and 1.2 (150 of 17,981 in release 1.0; multiplier
  internals).
- Sign-off's equivalence of releases 1.1 and 1.2 passes only with four times
  the default time-outs and a synthesis of the patched RTL built like
  release 1.0's. A plain synthesis left 128 registers of the loop filter
  undecided, at the default time-outs and at four times them
  ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).
- Mutant draws aimed at `trk_axi_regs` and `trk_pilot` (14 seeds, 725
  mutants, beyond sign-off's own draw of 50) leave 29 survivors with the
  completed bench (74 with release 1.1's). 26 are classed as equivalent at
  the ports, by reasoning only (no proof with the equivalence tool); two are
  reachable and not tested (`pilot_count` bit 20, which needs about a
  million pilot photons, and `scan_en` at the clk_cfg clock gate); one is
  not classed (histogram engine 0's clock inverted). Each is listed in
  [runs/bench_release_1_2.rst](runs/bench_release_1_2.rst). Sign-off's own
  draws pass their bars in every release.
- The completed bench draws back-pressure only over the first 8 clk_cfg
  edges of an AXI operation, and starts a read only together with a write,
  never while a write is already open.
- The spares are placed and tied, but no metal-only change has yet been
  made with them; the plan maps release 1.1's change onto them on paper
  only.
- The tree builder's result moves by up to 0.2 ns between placements. The
  routed figures above leave 0.119 ns under the insertion limit with the
  derate.
- The hand-off views of release 1.0 were first built on the router's own
  extraction, 6.6% above sign-off's in capacitance at ss, with port budgets
  that moved port slacks by up to 31.5 ps against sign-off's. `make handoff`
  now copies sign-off's SPEFs and builds the models and SDCs on them, so you
  run it after sign-off (integration notes, Parasitics).

### RTL freeze

The RTL of release 1.0 is frozen, along with its testbench and cases. A
change is made as an ECO: the RTL and test changes are patches in `eco/`,
applied to a copy under `build/eco/src` (release 1.1) or `build/eco12/src`
(release 1.2), and the layout change is a script on the previous release's
routed database, with a sign-off configuration of its own
(`signoff/gaggenau_trk_eco1.toml`, `signoff/gaggenau_trk_eco2.toml`). The outline is 2,330 x 1,920 um, a die
area of 4,473,600 um2, which the specification's limits hold as a goal.

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst),
the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout's Python module, Python 3 with pytest, and the sign-off
command `signoff`, which the project needs to judge every result. Only a
SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, design, bench, mutants and coverage checks, synthesis, equivalence, the early constraint check, the flow to global placement with its gates, the floorplan check and the equivalence of the placed netlist, the scan shift, reset-from-X, feed point and close spacing checks, then the test patch checks of releases 1.1 and 1.2 and the lock, design, bench and mutants of each, each with its time |
| `make synth` | synthesis to `build/synth/gaggenau_trk.v` and cell counts by unit |
| `make bench` | the testbench as sign-off runs it |
| `make flow` | the layout flow |
| `make handoff` | the hand-off views of the final layout in `build/handoff`, from the parasitics of the sign-off run in `build/signoff` |
| `make signoff` | releases 1.0, 1.1 and 1.2 in turn from a clean build: for each, the whole sign-off, the hand-off views from its parasitics and the own checks |
| `make eco-source`, `make eco-synth`, `make eco-layout` | release 1.1's patched sources in `build/eco/src`, its synthesis, and the ECO on release 1.0's routed layout in `build/eco/layout` |
| `make eco-signoff` | release 1.1 alone on a built release 1.0: ECO, sign-off, views in `build/eco/handoff` and own checks |
| `make eco-tests-patch` | the release 1.1 test patch, written again from the model |
| `make eco12-source`, `make eco12-layout` | release 1.2's sources in `build/eco12/src` and the spare-cell stage on release 1.1's routed layout in `build/eco12/layout` |
| `make eco12-signoff` | release 1.2 alone on a built release 1.1: spare cells, sign-off, views and the spare-cell list in `build/eco12/handoff`, and own checks |
| `make eco12-tests-patch`, `make eco12-bench`, `make eco12-bench-release-1.0`, `make eco12-bench-release-1.1`, `make eco12-aimed` | the release 1.2 test patch written again from the model, the completed bench on release 1.2, 1.1 and 1.0 RTL, and the aimed mutant draws |

To build release 1.0 alone, run `make synth equiv flow`, which rebuilds its
layout from the unchanged RTL and scripts, and sign it off with `signoff run
signoff/gaggenau_trk.toml`; `make eco-signoff` then builds release 1.1 on it.
Or check out the tag `release-1.0` (commit 3f5c451) or `release-1.1` (commit
e5788b5) and run `make signoff`.

`.ci/run` installs what CI needs and runs `make ci`. Results go to `build/`,
which you can make a link to a folder elsewhere.
