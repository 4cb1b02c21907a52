# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per 90 MHz cycle from
the time-to-digital converter, maps it onto the transmitter's slot grid under
three slot-width hypotheses, histograms the pilot photons, closes a
second-order, rate-aided timing loop on the pilot blocks, and hands every data
photon to the SCPPM decoder tagged with its symbol, slot and sub-slot. It is
one flat sky130hd block at 90 MHz (ss, 1.60 V, 100 C) with clocks divided by 2
and 4 on the block and six SRAM macros.

![Routed layout of release 1.1](runs/layout_eco_1_1.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what a chip team needs to
place the block is in [doc/integration.rst](doc/integration.rst).

## Status

This is release 1.1 (notes in [doc/release.rst](doc/release.rst)): release
1.0 with the sticky status bit `pilot_miss` (STATUS bit 5) and the block ID
0x7472_6B02, added as a logic ECO on release 1.0's routed layout
([doc/eco.rst](doc/eco.rst)). The released RTL, scripts and database of 1.0
are unchanged, and the ECO's RTL and test changes are patches in `eco/`.
`make signoff` built release 1.0 and then release 1.1 from a fresh clone of
commit 2435174 with an empty build folder, and sign-off gave **SIGNOFF
PASS** for both configurations (`signoff/gaggenau_trk.toml` and
`signoff/gaggenau_trk_eco1.toml`), with all own checks passing on both
layouts and both sets of hand-off views built. `signoff run --release` on
the release 1.1 configuration passed too. The record is
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst). No item is
open in [signoff/pending](signoff/pending).

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Throughput, sustained | 90 M photons/s | 90.001 M photons/s | 90.001 M photons/s | bench `workload` |
| Dropped and lost photons | 0 | 0 and 0 | 0 and 0 | every bench run |
| Loop latency | 24 clk_core cycles | 18 cycles | 18 cycles | bench `workload` |
| Size | about 35,000 placed cells and seven SRAMs at four hypotheses | 41,421 routed cells (the ECO adds 40) | three hypotheses and six SRAMs: 34,299 synthesized, 39,762 placed and 41,381 routed cells | trial synthesis (four hypotheses placed 45,708 cells) |
| Setup and hold, both modes, ss, tt and ff | 0 | +1.227 ns, +0.154 ns | +1.229 ns, +0.154 ns | sign-off |
| Insertion delay at ss, latest register, with the 5% late derate (without) | 3.0 ns clk_core, 3.5 ns divided | clk_core 2.881 (2.744) ns, clk_cfg 2.858 (2.722) ns, clk_sym 2.709 (2.580) ns | clk_core 2.880 (2.743) ns, clk_cfg 2.850 (2.714) ns, clk_sym 2.709 (2.580) ns | own clock check |
| Skew at ss, without derates | 0.6 ns in a domain, 0.5 ns at crossings | 0.22 ns in clk_core, 0.371 ns at crossings (0.198 ns at ff) | the same | own clock check |
| Utilization of the core less the keep-out | 45% | 45.1% | 45.1% | own floorplan check |
| Outline | width to height 1 to 1.25 | 2,330 x 1,920 um (1.21), 4,473,600 um2 | the same | sign-off goal `die_area_um2` |
| Static IR drop | 3% per rail | 0.23% at 83.5 mW | 0.23% at 83.4 mW: standard cells 40.1 mW, SRAMs 25.3 mW by their Liberty and 18.0 mW of the specification's macro power | sign-off, split in [Parasitics and power of release 1.0](runs/parasitics_power_release1.rst) |
| DRC, LVS, antennas, routing | no violation | none | none | sign-off |
| ECO bounds: cells added, removed, resized, moved; nets rerouted | 45, 0, 0, 0; 400 (the ECO's plan) | 40, 0, 0, 0; 151 | | sign-off `frozen` and goals |
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release 1.1 sign-off; release sign-off of 1.0 |

The release 1.1 figures come from the release 1.1 sign-off, `make signoff` on commit 2435174
([runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)), and the ECO is recorded in
[runs/eco_release_1_1.rst](runs/eco_release_1_1.rst). The release 1.0
figures are those of its release sign-off on commit d47ee91
([runs/signoff_release.rst](runs/signoff_release.rst)). The trial synthesis
is recorded in [runs/synthesis_trial.rst](runs/synthesis_trial.rst). The
estimate of about 35,000 cells was for four hypotheses. Four placed 45,708
cells and three 39,904 at the first placements, so the block has three
hypotheses and six SRAMs, which the requirements accept.

What is signed off: every check of `signoff` in both modes at ss, tt and ff,
with sign-off's own extraction of the final layout, for both releases. For
release 1.1 that includes the `[frozen]` comparison with release 1.0's
layout (ports, pins, pin order, outline, placement, and the clock tree but
for its three new sinks) and equivalence of the ECO's layout with the
patched RTL's synthesis. What is an estimate: SRAM timing, power and IR
drop, because the SRAMs have typical Liberty views only (their delays carry
a 10% derate, and sign-off counts each SRAM's power as its Liberty gives it,
plus the specification's macro power of 4 mW for a 2 KB and 2 mW for a 1 KB
SRAM). What was not checked: metal density against the kit's rules (the
block has no fill, see the integration notes), current density in the power
straps, and capture timing in test mode (only scan shift is timed).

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
- Sign-off's RTL comparison rests 150 of 17,981 compare points on random
  cycles in release 1.0 and 140 of 17,990 in release 1.1 (multiplier
  internals).
- Sign-off's equivalence of release 1.1 passes only with four times the
  default time-outs and a synthesis of the patched RTL built like release
  1.0's. A plain synthesis left 128 registers of the loop filter undecided,
  at the default time-outs and at four times them
  ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)).
- Mutant draws aimed at `trk_axi_regs` and `trk_pilot` (14 seeds, 725
  mutants, beyond sign-off's own draw of 50) leave 74 survivors in release
  1.0's logic after the 1.1 cases were extended (120 before). All 33 drawn
  in the new logic are caught. The testbench cannot reach most survivors:
  it holds `bready` and `rready` high, makes one AXI operation at a time,
  and cannot follow an AXI reset that cuts an open access. Others are
  equivalent at the ports (hypothesis select in `trk_pilot`), or are
  pipeline registers without a reset that clear themselves while the clock
  runs in reset (not proved). A few are reachable and not yet tested
  (`wstrb_q[0]` with a W-first strobe of 0xE, the `pilot_len` clamp between
  65 and 96). The standard draws of sign-off pass their bars in both
  releases.
- The tree builder's result moves by up to 0.2 ns between placements. The
  routed figures above leave 0.12 ns under the insertion limit with the
  derate.
- The hand-off views of release 1.0 were first built on the router's own
  extraction, 6.6% above sign-off's in capacitance at ss, with port budgets
  that moved port slacks by up to 31.5 ps against sign-off's. `make handoff`
  now copies sign-off's SPEFs and builds the models and SDCs on them, so you
  run it after sign-off (integration notes, Parasitics).

### RTL freeze

The RTL of release 1.0 is frozen, along with its testbench and cases. A
change is made as an ECO: the RTL and test changes are patches in `eco/`,
applied to a copy under `build/eco/src`, and the layout change is a script on
release 1.0's routed database, with a sign-off configuration of its own
(`signoff/gaggenau_trk_eco1.toml`). The outline is 2,330 x 1,920 um, a die
area of 4,473,600 um2, which the specification's limits hold as a goal.

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst),
the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout's Python module, Python 3 with pytest, and the sign-off
command `signoff`, which the project needs to judge every result. Only a
SIGNOFF PASS from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, design, bench, mutants and coverage checks, synthesis, equivalence, the early constraint check, the flow to global placement with its gates, the floorplan check and the equivalence of the placed netlist, the scan shift, reset-from-X, feed point and close spacing checks, then release 1.1's test patch check and its lock, design, bench and mutants, each with its time |
| `make synth` | synthesis to `build/synth/gaggenau_trk.v` and cell counts by unit |
| `make bench` | the testbench as sign-off runs it |
| `make flow` | the layout flow |
| `make handoff` | the hand-off views of the final layout in `build/handoff`, from the parasitics of the sign-off run in `build/signoff` |
| `make signoff` | release 1.0 and then release 1.1 from a clean build: for each, the whole sign-off, the hand-off views from its parasitics and the own checks |
| `make eco-source`, `make eco-synth`, `make eco-layout` | release 1.1's patched sources in `build/eco/src`, its synthesis, and the ECO on release 1.0's routed layout in `build/eco/layout` |
| `make eco-signoff` | release 1.1 alone on a built release 1.0: ECO, sign-off, views in `build/eco/handoff` and own checks |
| `make eco-tests-patch` | the release 1.1 test patch, written again from the model |

To build release 1.0 alone, run `make synth equiv flow`, which rebuilds its
layout from the unchanged RTL and scripts, and sign it off with `signoff run
signoff/gaggenau_trk.toml`; or check out the tag `release-1.0` (commit 3f5c451).

`.ci/run` installs what CI needs and runs `make ci`. Results go to `build/`,
which you can make a link to a folder elsewhere.
