# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per clk_core cycle,
maps it onto the slot grid under three slot-width hypotheses, tracks slot
phase and width with a pilot-aided loop, and hands every data photon to the
decoder tagged with its symbol, slot and sub-slot. It is one flat sky130hd
block (ss, 1.60 V, 100 C) with clocks divided by 2 and 4 and six SRAMs.

![Release 2.0 layout, spare clusters marked](runs/layout_grade_2_0.png)

Specification: [doc/plan.rst](doc/plan.rst); ports and registers:
[doc/interface.rst](doc/interface.rst); chip integration:
[doc/integration.rst](doc/integration.rst); releases:
[doc/release.rst](doc/release.rst); tools and versions:
[tools/README.rst](tools/README.rst).

## Status

Release 2.0 is the 100 MHz grade of release 1.3 (90 MHz): the same function,
registers and ID, laid out afresh for clk_core at 10 ns, with release 1.3's
outline, pins and pin order. Release 2.0 is commit 86cd4a6 (tag
`release-2.0`); release 1.3 is commit 7e154e2. `make signoff` on commit
c3cd2c6 built releases 1.0 to 1.3 and the grade from a fresh clone with an
empty build folder: **SIGNOFF PASS** for all five, all own checks passed on
each layout, and `signoff run signoff/gaggenau_trk_100mhz.toml --release`
passed ([runs/signoff_release_2_0.rst](runs/signoff_release_2_0.rst)).
Nothing is in [signoff/pending](signoff/pending).

| Target | Limit | 1.3 (90 MHz) | 2.0 (100 MHz) | Run |
|---|---|---|---|---|
| Throughput, photons/s | one a cycle | 90.001 M | 100 M | bench `workload` |
| Dropped, lost photons | 0 | 0, 0 | 0, 0 | every bench run |
| Loop latency | 24 cycles | 16 | 12 | bench `workload` |
| Cells (synthesized; placed with 666 spares) | about 35,000 | 34,469; 42,081 | 34,790; 42,552 | sign-off `size`, `placement` |
| Setup, hold (both modes, ss, tt, ff) | 0 | +1.210, +0.154 ns | +0.923, +0.158 ns | sign-off `slack` |
| clk_core insertion at ss, derated | 3.0 ns | 2.881 ns | 2.611 ns | own clock check |
| Skew in clk_core; at crossings | 0.6; 0.5 ns | 0.22; 0.372 ns | 0.230; 0.305 ns | own clock check |
| Utilization with spares | 45% | 45.28% | 45.39% | own floorplan check |
| Outline, pins | 1 to 1.25 | 2,330 x 1,920 um | same, pins frozen | sign-off `frozen` |
| Power at tt; static IR drop | 3% | 82.2 mW; 0.22% | 90.1 mW; 0.25% | sign-off `power`, `ir` |
| DRC, LVS, antennas, routing | none | none | none | sign-off |
| Sign-off | SIGNOFF PASS | PASS | PASS | release sign-off |

The 1.3 column comes from `make signoff` on ab24add
([runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)), the 2.0
column from the runs on c3cd2c6.

Signed off: every check of `signoff` in both modes at ss, tt and ff on
sign-off's own extraction, for each release, with equivalence against each
release's synthesis and the grade's `[frozen]` drop-in comparison against
release 1.3. Estimates: SRAM timing, power and IR drop (typical SRAM views
only). Not checked: metal density against the kit's rules (no fill is
drawn), current density in the straps, capture timing in test mode, and the
forwarded clocks' port arrivals on the grade.

### Open weaknesses

- The grade keeps release 1.3's behaviour in TDC time; for release 1.3's
  stimulus its time closes move, so it runs cases written at its time base.
- `trk_input` aimed draws: 51 of 710 mutants alive, seeds 26 and 27 below
  sign-off's bar; 5 reachable and untested, 36 equivalent by reasoning only
  ([runs/bench_release_2_0.rst](runs/bench_release_2_0.rst)).
- `trk_axi_regs` and `trk_pilot` aimed draws: 27 of 725 alive, 20 of them
  equivalent by reasoning only.
- Sign-off's own draws leave `read_hit` (proof undecided) and, on the grade,
  `pilot_in` stuck at 1 (reachable at a block's end, untested) alive.
- The RTL comparison rests 147 of 17,996 points (grade) on random cycles.
- Equivalence of releases 1.1 to 1.3 needs four times the time-outs.
- The grade's test patch is 14.6 Mbyte, since every timestamp moves.
- Hand-off views take sign-off's parasitics, so `make handoff` runs after it.

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the
sky130A kit under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout's Python module, Python 3 with pytest, and `signoff`,
which judges every result; only its SIGNOFF PASS counts as signed off.

- `make ci` is the test command (`.ci/run` installs what it needs and runs
  it): lint, model tests, bench and mutants of each release and the grade,
  synthesis, equivalence, the flows to global placement with the early
  check, and the own checks that need no routed layout.
- `make signoff` builds and signs off releases 1.0 to 1.3 and the grade from
  a clean build folder, with their hand-off views and own checks.
- `make g20-signoff` builds the grade alone once release 1.3's layout is
  built. The release notes list each release's commit.

`build/` may be a link to a folder elsewhere.
