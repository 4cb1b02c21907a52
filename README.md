# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per 90 MHz cycle,
maps it onto the slot grid under three slot-width hypotheses, tracks slot
phase and width with a pilot-aided loop, and hands every data photon to the
decoder tagged with its symbol, slot and sub-slot. It is one flat sky130hd
block at 90 MHz (ss, 1.60 V, 100 C), with clocks divided by 2 and 4 and six
SRAMs.

![Release 1.3 layout, spare clusters boxed, used spares in green](runs/layout_eco_1_3.png)

Specification: [doc/plan.rst](doc/plan.rst); ports and registers:
[doc/interface.rst](doc/interface.rst); chip integration:
[doc/integration.rst](doc/integration.rst); releases and older figures:
[doc/release.rst](doc/release.rst); tools and versions:
[tools/README.rst](tools/README.rst).

## Status

This is release 1.3, tag `release-1.3`: release 1.2 with the sticky bit
`STATUS.tdc_loss` and the ID 0x7472_6B03, made in metal alone on 22 of
release 1.2's spare cells ([doc/eco.rst](doc/eco.rst)). `make signoff` built
releases 1.0, 1.1, 1.2 and 1.3 in turn from a fresh clone of commit
ab24add with an empty build folder: **SIGNOFF PASS** for all four, and all
own checks passed on each layout. `signoff run
signoff/gaggenau_trk_eco3.toml --release` passed too. The figures below come
from those runs ([runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)).
Nothing is in [signoff/pending](signoff/pending).

| Target | Limit | Release 1.3 | Run |
|---|---|---|---|
| Throughput | 90 M photons/s | 90.001 M photons/s | bench `workload` |
| Dropped, lost photons | 0 | 0, 0 | every bench run |
| Loop latency | 24 clk_core cycles | 16 cycles | bench `workload` |
| Size | about 35,000 cells, seven SRAMs at four hypotheses | three hypotheses: 34,469 synthesized cells, 42,081 placed (the 666 spares included), six SRAMs | sign-off `size`, `placement` |
| Setup, hold (both modes, ss, tt, ff) | 0 | +1.210, +0.154 ns | sign-off `slack` |
| Insertion at ss, latest register, 5% late derate (without) | 3.0 ns clk_core, 3.5 ns divided | clk_core 2.881 (2.744) ns, clk_cfg 2.860 ns, clk_sym 2.709 ns | own clock check |
| Skew at ss without derates | 0.6 ns in a domain, 0.5 ns at crossings | 0.22 ns clk_core, 0.372 (0.198 at ff) ns at crossings | own clock check |
| Utilization, core less keep-out | 45% | 45.28% | own floorplan check |
| Outline | 1 to 1.25 | 2,330 x 1,920 um (1.21) | sign-off goal |
| Static IR drop | 3% | 0.22% at 82.2 mW (SRAMs estimated) | sign-off `ir` |
| DRC, LVS, antennas, routing | none | none | sign-off |
| Metal-only change: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 100 | 0, 0, 0, 0; 55 | sign-off `frozen`, goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | release 1.3 sign-off |

Signed off: every check of `signoff` in both modes at ss, tt and ff on
sign-off's own extraction, for each release, with release 1.3's `[frozen]`
comparison against release 1.2 (ports, pins, pin order, outline, placement,
base layers) and equivalence with a synthesis of release 1.3's RTL.
Estimates: SRAM timing, power and IR drop (typical SRAM views only). Not
checked: metal density against the kit's rules (no fill is drawn), current
density in the straps, and capture timing in test mode.

### Open weaknesses

- The `read_hit` mutant (a histogram engine's flag without its reset)
  survives; its proof ended undecided ([runs/proof_read_hit.rst](runs/proof_read_hit.rst)).
- The RTL comparison rests 140 of 17,999 compare points on random cycles.
- Equivalence of releases 1.1 to 1.3 needs four times the time-outs and a
  synthesis built like release 1.0's.
- Aimed mutant draws (14 seeds) in `trk_axi_regs` and `trk_pilot` leave 29
  of 725 alive: 26 equivalent by reasoning only, 2 reachable and untested,
  1 not classed ([runs/bench_release_1_3.rst](runs/bench_release_1_3.rst)).
- The same seeds in `trk_input` leave 107 of 710 alive, and 6 of the 14
  draws miss sign-off's bar: 66 changes are reachable and untested (tracking
  hypothesis 1, configuration written while tracking, high counter bits).
  The `tdc_loss` logic's mutants are all caught or proved.
- The metal-only stage screens slew on its own extraction, which missed a
  pin that sign-off caught ([runs/eco_release_1_3.rst](runs/eco_release_1_3.rst)).
- The tree builder's result moves by up to 0.2 ns between placements of
  release 1.0.
- Hand-off views are built from sign-off's parasitics, so `make handoff`
  runs after sign-off.

## Building

You need the tools named in [tools/README.rst](tools/README.rst), the
sky130A kit under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, KLayout's Python module, Python 3 with pytest, and `signoff`,
which judges every result; only its SIGNOFF PASS counts as signed off.

- `make ci` is the test command (`.ci/run` installs what it needs and runs
  it): lint, model tests, the bench and mutants of each release (and
  coverage of release 1.0), synthesis, equivalence, the flow to placement
  and the own checks that need no routed layout.
- `make signoff` builds and signs off releases 1.0 to 1.3 from a clean build
  folder, with their hand-off views and own checks.
- `make eco13-signoff` builds release 1.3 alone on a built release 1.2; the
  release notes list each release's targets and tags.

`build/` may be a link to a folder elsewhere.
