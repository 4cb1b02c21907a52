Continuous integration, release 1.3
===================================

``.ci/run`` installs what the run needs and calls ``make ci``, the README's
test command. Release 1.3 adds the step ``eco13-ci-signoff``: its sources,
the check of its generated test patch against the model, the reset check's
failing case for ``tdc_loss``, and sign-off's lock, design, bench and mutants
checks on ``signoff/gaggenau_trk_eco3.toml``. The runs below were made in a
fresh clone with an empty build folder and an empty ``HOME``
(``env HOME= bash .ci/run``), on this machine, with nothing else running.
In a clone outside the project's workspace, sign-off finds no lock to
compare and reports that check as not applicable.

For comparison, release 1.2's CI runs took 684 s and 638 s of steps on its
commits adc8e94 and 6254470 (record *Release 1.2 sign-off*, section CI).

Commit 1ad2707
--------------

11 passed, 0 failed; the steps took 851 s, and the whole run, with the
package installation, 14 minutes 15 seconds of wall time.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Seconds
   * - ``rtl-lint``
     - 1
   * - ``model-test`` (103 model tests)
     - 21
   * - ``ci-signoff`` (release 1.0: design, bench, mutants, coverage)
     - 152
   * - ``synth``
     - 10
   * - ``equiv``
     - 19
   * - ``early``
     - 22
   * - ``ci-flow`` (the flow to global placement and its gates)
     - 91
   * - ``ci-checks`` (scan shift, reset from X, feed points, close spacing,
       and their failing cases)
     - 33
   * - ``eco-ci-signoff`` (release 1.1)
     - 146
   * - ``eco12-ci-signoff`` (release 1.2)
     - 165
   * - ``eco13-ci-signoff`` (release 1.3)
     - 191

Commit 72fd6e4
--------------

The run on the release's documents, whose build inputs are ab24add's (the
release sign-off's): 11 passed, 0 failed; the steps took 835 s, and the
whole run 13 minutes 58 seconds of wall time.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Seconds
   * - ``rtl-lint``
     - 1
   * - ``model-test``
     - 18
   * - ``ci-signoff``
     - 131
   * - ``synth``
     - 10
   * - ``equiv``
     - 18
   * - ``early``
     - 20
   * - ``ci-flow``
     - 89
   * - ``ci-checks``
     - 39
   * - ``eco-ci-signoff``
     - 151
   * - ``eco12-ci-signoff``
     - 171
   * - ``eco13-ci-signoff``
     - 187

