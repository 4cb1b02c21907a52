Continuous integration, release 3.0
===================================

Release 3.0 adds two steps to ``make ci``. ``h4-ci-signoff`` makes the
derivative's sources, checks its test patch against the model (and with it
every released patch), and runs sign-off's lock, design, bench and mutants
checks on ``signoff/gaggenau_trk_h4.toml``. ``h4-ci-flow`` synthesizes the
derivative, proves the netlist equal to its RTL, runs the flow to global
placement with the placed design's gates, and runs the floorplan check and
sign-off's early check on the placed DEF. ``h4-ci-flow`` joins the chain of
flow steps and ``h4-ci-signoff`` takes a free slot first, since it runs
longest. The threads and slots are those of release 2.1 (four steps at a
time, 15 threads).

The g21-ci-flow step now ends with the status of its checks. Before, its
recipe ended with the failure message alone, so a failed gate, floorplan
check or early check would have left the step passed. It passed when it was
run again with the fix.

Run
---

A fresh clone of commit 90b3fde, with ``build/`` an empty folder, ran
``.ci/run`` with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` in its environment, with nothing else running on the machine
(15 cores, 47 Gbyte)::

  17 passed, 0 failed, 805 s

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Step
     - Verdict
     - Seconds
     - From (s)
     - To (s)
   * - ``h4-ci-signoff``
     - passed
     - 617
     - 2
     - 619
   * - ``g21-ci-signoff``
     - passed
     - 565
     - 2
     - 567
   * - ``g20-ci-signoff``
     - passed
     - 442
     - 2
     - 444
   * - ``eco13-ci-signoff``
     - passed
     - 262
     - 444
     - 706
   * - ``eco12-ci-signoff``
     - passed
     - 240
     - 505
     - 745
   * - ``eco-ci-signoff``
     - passed
     - 206
     - 567
     - 773
   * - ``ci-signoff``
     - passed
     - 185
     - 619
     - 804
   * - ``synth``, ``equiv``, ``early``
     - passed
     - 12, 21, 23
     - 2
     - 58
   * - ``ci-flow``, ``ci-checks``
     - passed
     - 100, 47
     - 58
     - 205
   * - ``g20-ci-flow``, ``g21-ci-flow``, ``h4-ci-flow``
     - passed
     - 92, 86, 122
     - 205
     - 505
   * - ``rtl-lint``, ``model-test``
     - passed
     - 1, 30
     - 706
     - 737

The whole run took 809 s of wall time (13 min 29 s), against 709 s for
release 2.1's 15 steps, and stays under the aim of about 20 minutes. The
derivative's sign-off step sets the length: its mutant draw of 50 mutants on
the twelve bench runs takes most of its 617 s.
