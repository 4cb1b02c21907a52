# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per clk_core cycle,
maps it onto the slot grid under several slot-width hypotheses, tracks slot
phase and width with a pilot-aided loop, and hands every data photon to the
decoder tagged with its symbol, slot and sub-slot. It is one flat sky130hd
block (ss, 1.60 V, 100 C) with clocks divided by 2 and 4, built with three
hypotheses and six SRAMs (releases 1.0 to 2.1) or four hypotheses and seven
SRAMs (release 3.0).

![Release 3.0 layout, spare clusters marked](runs/layout_release_3_0.png)

Specification: [doc/plan.rst](doc/plan.rst); ports and registers:
[doc/interface.rst](doc/interface.rst); chip integration:
[doc/integration.rst](doc/integration.rst); releases:
[doc/release.rst](doc/release.rst); tools and versions:
[tools/README.rst](tools/README.rst).

## Status

Release 3.0 is the four-hypothesis derivative at 90 MHz in an outline of
its own; release 2.1 (commit 49100f2) is the three-hypothesis block at
100 MHz. Release 3.0 is the commit tagged `release-3.0` (commit dfe4c5c).
`make signoff` on commit d99b95c built releases 1.0 to 1.3, 2.0, 2.1 and
3.0 from a fresh clone with an empty build folder: **SIGNOFF PASS** for all
seven in that one run, all own checks passed on each layout, and the
released final DEFs were reproduced. `signoff run
signoff/gaggenau_trk_h4.toml --release` passed
([runs/signoff_release_3_0.rst](runs/signoff_release_3_0.rst)). Nothing is
in [signoff/pending](signoff/pending).

| Target | Limit | 2.1 | 3.0 | Run |
|---|---|---|---|---|
| Cells (synthesized; placed) | about 35,000 at four hypotheses | 34,814; 42,405 | 39,513; 48,017 | sign-off `size`, `placement` |
| Outline | 1 to 1.25, 45% | 2,330 x 1,920 um | 2,450 x 2,180 um | sign-off `goals` |
| Utilization with spares | 45% | 45.31% | 44.81% | own floorplan check |
| Power at tt on the workload | | 69.29 mW | 77.05 mW | sign-off `power` |
| Static IR drop | 3% | 0.225% | 0.247% | sign-off `ir` |
| Throughput; dropped, lost | one a cycle; 0 | 100 M/s; 0, 0 | 90 M/s; 0, 0 | bench `workload` |
| Loop latency (first photon with the final correction) | 24 cycles | at most 18 | at most 18 | plan, Loop budget; bench `workload` gives 12 and 16, a lower bound |
| Setup at ss, hold at ff | +0.30, +0.10 ns | +1.146, +0.154 ns | +1.145, +0.156 ns | sign-off `slack` |
| clk_core insertion at ss, derated | 3.0 ns | 2.800 ns | 2.874 ns | own clock check |
| Skew in a domain; at crossings | 0.6; 0.5 ns | 0.249; 0.393 ns | 0.325; 0.439 ns | own clock check |
| DRC, LVS, antennas, routing | none | none | none | sign-off |

The 2.1 column comes from the runs on 086c53c
([runs/power_release_2_1.rst](runs/power_release_2_1.rst)), the 3.0 column
from the runs on 4b618ed and d99b95c
([runs/layout_release_3_0.rst](runs/layout_release_3_0.rst)).

Signed off: every check of `signoff` in both modes at ss, tt and ff on
sign-off's own extraction, with equivalence against each release's
synthesis. Estimates: SRAM timing, power and IR drop (typical SRAM views
only). Not checked: metal density against the kit's rules (no fill is
drawn), current density in the straps, and capture timing in test mode.

### Open weaknesses

- The router's antenna check passes SRAM pins that sign-off fails; the
  derivative's closure stage checks the DEF with the stock tool.
- The locked bench prints "track_hyp 3 is not built" on release 3.0; no check
  depends on it.
- `drop_count` takes 2^28 cycles, so sign-off's bench and draws leave it out.
- Sign-off's draws leave `read_hit` alive (2.1 and 3.0, unproved).
- `trk_input` aimed draws: 50 of 710 alive, seeds 26 and 27 below sign-off's
  bar ([runs/bench_release_2_1.rst](runs/bench_release_2_1.rst)).
- With the SRAM clocks stopped, the locked bench no longer sees read data
  taken between accesses; the own SRAM check does.
- The RTL comparison rests 150 of 20,982 points (3.0) on random cycles.
- No run measures the loop latency as the plan defines it; the bench's
  `workload` figure is a lower bound.
- The 3.0 test patch is 15.2 Mbyte, since every case changes.

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the
sky130A kit under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout's Python module, Python 3 with pytest, and `signoff`,
which judges every result; only its SIGNOFF PASS counts as signed off.

- `make ci` is the test command (`.ci/run` installs what it needs and runs
  it): lint, model tests, bench and mutants of each release, synthesis,
  equivalence, the flows to global placement with the early check, and the
  own checks that need no routed layout, four steps at a time.
- `make signoff` builds every release's layout in turn, runs the seven
  sign-off runs two at a time, then the hand-off views and own checks.
- `make h4-signoff` builds release 3.0 alone once release 2.1's sources are
  made. The release notes list each release's commit.

`build/` may be a link to a folder elsewhere.
