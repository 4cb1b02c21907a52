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

The design is **not signed off**. The RTL, reference model and testbench are
complete, and the design has been placed. Clock tree, routing and the whole
sign-off run are the next stage. Every open item is listed in
[signoff/pending](signoff/pending) with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained | 90 M photons/s | 90.001 M photons/s | bench `workload` |
| Dropped and lost photons | 0 | 0 and 0 | bench `workload`, every run |
| Loop latency | 24 clk_core cycles | 18 cycles | bench `workload` |
| Cells | about 35,000 | 34,305 synthesized, 39,904 placed | `runs/synthesis_trial.rst`, `runs/layout.csv` (three_hypotheses) |
| clk_core at ss, placed, ideal clocks | 11.111 ns | +1.157 ns slack | `runs/layout.csv` (three_hypotheses, detail_place) |
| Utilization of the core less the keep-out | 45% | 44.7% placed | `runs/layout.csv` (three_hypotheses) |
| Outline ratio | 1 to 1.25 | 2,330 x 1,920 um, 1.21 | `doc/plan.rst`, Floorplan |
| Insertion delay at ss | 3.0 ns clk_core, 3.5 ns divided | 2.91 to 3.11 ns, 3.04 to 3.42 ns (first tree, placement parasitics) | `runs/layout_clock_tree.rst` |
| Skew at ss | 0.6 ns in a domain, 0.5 ns at crossings | 0.35 ns, 0.36 ns on the worst crossing paths (first tree) | `runs/layout_clock_tree.rst` |
| Static IR drop | 3% per rail | not measured yet | sign-off |
| Sign-off, both modes | SIGNOFF PASS | not run yet | sign-off |

The bench figures come from `signoff run signoff/gaggenau_trk.toml --only
design,bench,goals` on the commit that added the gap-free workload. The layout
figures are from the flow runs named in `runs/layout.csv`, before routing, so
they rest on estimated wires and are not sign-off figures.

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
