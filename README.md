# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per clk_core cycle,
maps it onto the slot grid under three slot-width hypotheses, tracks slot
phase and width with a pilot-aided loop, and hands every data photon to the
decoder tagged with its symbol, slot and sub-slot. It is one flat sky130hd
block (ss, 1.60 V, 100 C) with clocks divided by 2 and 4 and six SRAMs.

![Release 2.1 layout, spare clusters marked](runs/layout_release_2_1.png)

Specification: [doc/plan.rst](doc/plan.rst); ports and registers:
[doc/interface.rst](doc/interface.rst); chip integration:
[doc/integration.rst](doc/integration.rst); releases:
[doc/release.rst](doc/release.rst); tools and versions:
[tools/README.rst](tools/README.rst).

## Status

Release 2.1 is release 2.0 (the 100 MHz grade) at lower power: the same
function, registers, ID, clocks and pins, with a clock gate in front of each
SRAM clock pin, so the macros are clocked only in cycles with an access.
Release 2.1 is commit 49100f2 (tag `release-2.1`); release 2.0 is
commit 86cd4a6. `make signoff` on commit 086c53c built releases 1.0 to 1.3,
2.0 and 2.1 from a fresh clone with an empty build folder: **SIGNOFF PASS**
for five, all own checks passed on each layout, and the released final DEFs
were reproduced. Release 2.1's run in it lost its routing check to a
memory kill; `make g21-signoff` alone on that build and `signoff run
signoff/gaggenau_trk_100mhz_low_power.toml --release` then passed
([runs/signoff_release_2_1.rst](runs/signoff_release_2_1.rst)).
Nothing is in [signoff/pending](signoff/pending).

| Target | Limit | 2.0 | 2.1 | Run |
|---|---|---|---|---|
| Power at tt on the workload | 81.0 mW (2.1) | 90.09 mW | 69.29 mW | sign-off `power` |
| SRAM clock power in it | | 28.15 mW | 7.86 mW | `make g21-power-after` |
| Static IR drop | 3% | 0.252% | 0.225% | sign-off `ir` |
| Throughput; dropped, lost | one a cycle; 0 | 100 M/s; 0, 0 | 100 M/s; 0, 0 | bench `workload` |
| Loop latency | 24 cycles | 12 | 12 | bench `workload` |
| Setup at ss, hold at ff | +0.30, +0.10 ns | +0.923, +0.158 ns | +1.146, +0.154 ns | sign-off `slack` |
| clk_core insertion at ss, derated | 3.0 ns | 2.611 ns | 2.800 ns | own clock check |
| Skew in clk_core; at crossings | 0.6; 0.5 ns | 0.230; 0.305 ns | 0.242; 0.393 ns | own clock check |
| Cells (synthesized; placed) | about 35,000 | 34,790; 42,552 | 34,814; 42,405 | sign-off `size`, `placement` |
| Utilization with spares | 45% | 45.39% | 45.31% | own floorplan check |
| Outline, pins | drop-in | 1.3's, frozen | 2.0's, frozen | sign-off `frozen` |
| DRC, LVS, antennas, routing | none | none | none | sign-off |

The 2.0 column comes from the runs on c3cd2c6
([runs/signoff_release_2_0.rst](runs/signoff_release_2_0.rst)), the 2.1
column from the runs on 086c53c
([runs/power_release_2_1.rst](runs/power_release_2_1.rst)).

Signed off: every check of `signoff` in both modes at ss, tt and ff on
sign-off's own extraction, for each release, with equivalence against each
release's synthesis and the drop-in comparison against the release before.
Estimates: SRAM timing, power and IR drop (typical SRAM views only). Not
checked: metal density against the kit's rules (no fill is drawn), current
density in the straps, capture timing in test mode, and the macro clocks'
edges in a scan shift.

### Open weaknesses

- `trk_input` aimed draws: 50 of 710 alive, seeds 26 and 27 below sign-off's
  bar, every survivor equivalent, unreachable or caught by `drop_count`
  ([runs/bench_release_2_1.rst](runs/bench_release_2_1.rst)).
- `drop_count` takes 2^28 cycles, so sign-off's bench and draws leave it out.
- Sign-off's draw on 2.1 leaves `read_hit`, `pilot_in` stuck at 1 and a gate
  held open alive; the last two fail own cases outside the locked bench.
- With the SRAM clocks stopped, the locked bench no longer sees read data
  taken between accesses; the own SRAM check does.
- A gate held open or a test enable held at 0 shows only in power.
- `trk_axi_regs` and `trk_pilot` aimed draws: 27 of 725 alive (2.0 record).
- The RTL comparison rests 147 of 17,996 points (2.0) on random cycles.
- The 2.0 test patch is 14.6 Mbyte, since every timestamp moves.

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the
sky130A kit under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout's Python module, Python 3 with pytest, and `signoff`,
which judges every result; only its SIGNOFF PASS counts as signed off.

- `make ci` is the test command (`.ci/run` installs what it needs and runs
  it): lint, model tests, bench and mutants of each release, synthesis,
  equivalence, the flows to global placement with the early check, and the
  own checks that need no routed layout, four steps at a time.
- `make signoff` builds every release's layout in turn, runs the six
  sign-off runs two at a time, then the hand-off views and own checks.
- `make g21-signoff` builds release 2.1 alone once release 2.0's layout is
  built. The release notes list each release's commit.

`build/` may be a link to a folder elsewhere.
