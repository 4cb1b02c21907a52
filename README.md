# gaggenau-trk

gaggenau-trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It takes one photon timestamp per 90 MHz cycle from
the time-to-digital converter, maps it onto the transmitter's slot grid under
three slot-width hypotheses, histograms the pilot photons, closes a
second-order, rate-aided timing loop on the pilot blocks, and hands every data
photon to the SCPPM decoder tagged with its symbol, slot and sub-slot. It is
one flat sky130hd block at 90 MHz (ss, 1.60 V, 100 C) with clocks divided by 2
and 4 on the block and six SRAM macros.

![Placed layout](runs/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and what a chip team needs to
place the block is in [doc/integration.rst](doc/integration.rst).

## Status

The RTL is frozen (see below). `make signoff` rebuilt the block from the
committed files, and the whole sign-off run on that build ends in **SIGNOFF
PASS** in both modes, with the five own checks passing
([runs/signoff_clean.rst](runs/signoff_clean.rst)). No item is open in
[signoff/pending](signoff/pending). The caveats below still apply.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 90 M photons/s | 90.001 M photons/s | bench `workload` |
| Dropped and lost photons | 0 | 0 and 0 | bench `workload`, every run |
| Loop latency | 24 clk_core cycles | 18 cycles | bench `workload` |
| Cells | about 35,000 | 34,305 synthesized, 40,999 routed | `runs/synthesis_trial.rst`, `runs/layout.csv` (routed) |
| Setup and hold, both modes, ss, tt and ff | 0 | +1.157 ns, +0.139 ns | `runs/signoff_clean.rst` |
| Insertion delay at ss, without derates | 3.0 ns clk_core, 3.5 ns divided | 2.72 to 2.92 ns, 2.64 to 2.92 ns | `make check-clocks` on the routed layout with sign-off's parasitics |
| Skew at ss | 0.6 ns in a domain, 0.5 ns at crossings | 0.27 ns, 0.27 ns | the same |
| Utilization of the core less the keep-out | 45% | 45.05% routed | `make check-floorplan-final` |
| Outline ratio | 1 to 1.25 | 2,330 x 1,920 um, 1.21 | `doc/plan.rst`, Floorplan |
| Static IR drop | 3% per rail | 0.23% (4.1 mV) at 83.5 mW | `runs/signoff_first.rst` |
| DRC, LVS, antennas, router check | no violation | none | `runs/signoff_first.rst` |
| Sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `runs/signoff_clean.rst` |

The bench figures come from `signoff run signoff/gaggenau_trk.toml --only
design,bench,goals`. SRAM timing, power and IR drop rest on the SRAMs'
typical Liberty with a 10% derate and the specification's macro power, so
they are estimates. With the 5% late derate of the timing constraints, the
latest clk_core register is clocked at 3.10 ns at ss, over the 3.0 ns limit,
while the mean arrival is 2.96 ns. The own clock check reads the tree without
derates.

### Known weaknesses

- Mutant survivors: a stuck bit 23 of a drain total and a stuck bit of the
  16-bit sum saturation are out of reach of short runs, and the count SRAM's
  test-mode deselect is untested because the bench does not run the design
  on `scan_clk`. Both mutant groups still pass their bars.
- Sign-off's RTL comparison rests 152 of 17,981 compare points on random
  cycles (multiplier internals).
- Metal fill is not drawn and density is not checked.
- `scan_clk` reaches the registers at 3.84 ns, since its port drives the
  wire to the root mux without a buffer (shift only, no limit applies).

### RTL freeze

The RTL is frozen at the commit that routed the design to GDS. From here an
RTL change needs a reason from a report, a review or a failing test. The
outline that puts standard cells, taps and macros at 45% of the core less the
keep-out in the placed and routed design with scan, tree and repair cells is
the present one: 2,330 x 1,920 um, a die area of 4,473,600 um2, where the
routed design reads 45.05%.

## Building

You need the installed tools named in [tools/README.rst](tools/README.rst),
the sky130A PDK under `$PDK_ROOT`, OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Python 3 with pytest, and the sign-off command `signoff`, which
the project needs to judge every result. Only a SIGNOFF PASS from `signoff`
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, model tests, design, bench, mutants and coverage checks, synthesis, equivalence, the early constraint check, the flow to global placement with its gates, the floorplan check and the equivalence of the placed netlist, and the scan shift and reset-from-X checks |
| `make synth` | synthesis to `build/synth/gaggenau_trk.v` and cell counts by unit |
| `make bench` | the testbench as sign-off runs it |
| `make flow` | the layout flow |
| `make signoff` | every level from a clean build, then the whole sign-off |

`.ci/run` installs what CI needs and runs `make ci`. Results go to `build/`,
which you can make a link to a folder elsewhere.
